import sys

from PIL import Image

# A layout picture has few distinct colours, so a 32-colour palette keeps it readable
# at about a fifth of the size of the full-colour image.
for path in sys.argv[1:]:
    picture = Image.open(path).convert("RGB")
    picture.quantize(colors=32).save(path, optimize=True)

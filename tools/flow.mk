# PLACE AND ROUTE
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)

# OWN LAYOUT CHECKS
CHECK_RUN = $(PNR_RUN)

# PICTURES
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
PYTHON = python3

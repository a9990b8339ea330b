# PLACE AND ROUTE
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)

# OWN LAYOUT CHECKS
CHECK_RUN = $(PNR_RUN)

# GDS MERGE
PYTHON = python3

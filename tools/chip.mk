# Chip tools

# Place and route for every step of the chip flow
CHIP_PNR_EXE ?= /usr/local/bin/laypnr

# One run of a chip step script
CHIP_PNR_RUN = $(CHIP_PNR_EXE) -no_init -threads $(CHIP_THREADS) -exit

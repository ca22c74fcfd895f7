# Chip tools

# Place and route for every step of the chip flow
CHIP_PNR_EXE ?= /usr/local/bin/laypnr

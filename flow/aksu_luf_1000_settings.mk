# Stage settings of the top in the 1,000 MHz grade. Each stage's
# fingerprint reads this file, so that a stage reruns when they change.

# Threshold voltages that each stage reads: RVT and LVT through placement,
# as in the 900 MHz grade, and SLVT too from the clock tree on, where
# timing repair may swap cells on failing paths to it
AKSU_LUF_1000_PLACE_VTS := RVT LVT
AKSU_LUF_1000_VTS := RVT LVT SLVT

# The grade's hooks of the tool layer, which time without the layout's aim
AKSU_LUF_1000_HOOKS := $(CURDIR)/tools/hooks_1000

# Stage settings of the partition in the 1,000 MHz grade. Each stage's
# fingerprint reads this file, so that a stage reruns when they change.

# Threshold voltages that each stage reads. Synthesis and placement use
# RVT and LVT as in the 900 MHz grade; from the clock tree on, timing repair
# may also swap cells on failing paths to SLVT.
LU_BANK_1000_PLACE_VTS := RVT LVT
LU_BANK_1000_VTS := RVT LVT SLVT

# The grade's hooks of the tool layer, which time without the layout's aim
LU_BANK_1000_HOOKS := $(CURDIR)/tools/hooks_1000

# Layout timing of the 1,000 MHz grade, as the sign-off timer reads it

# The grade's steps time without the layout's aim. Its crosstalk allowance
# read the FMA lane's worst path 96 ps slower than sign-off in release 1.2's
# flat run, and padded hold ends that sign-off's hold at FF does not ask
# for. Repair margins of the stage scripts stay as released.
set_signoff_aim -off

# Layout settings of fll_chip64_eco1, metal-only ECO 1 of the 64-channel part (loop hold)

# The layout is the release layout of fll_chip64 with the ECO script applied, so its outline,
# macros and observation points are that configuration's.
source flow/config/fll_chip64.tcl

set eco_base fll_chip64
set eco_script flow/eco1.tcl
set eco_patches "eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch"

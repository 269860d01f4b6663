# threshold flavours; the first gives the flops, taps and clock buffers
MRU_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin, so it is barred beside the platform's own list
MRU_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The OpenROAD stages, which come after the scan swap, may size scan flops: with SDF* barred, an SDFHx1 that
# launched a strip-wide net could not be sized up, and drove it with a 230 ps slew (run top-r8, worst setup)
MRU_FLOW_DONT_USE_CELLS = $(filter-out SDF*,$(MRU_DONT_USE_CELLS))

# SLVT is barred from mapping and buffering and left to setup repair, which keeps it to the paths that need it
MRU_SETUP_REPAIR_CELLS = *_ASAP7_75t_SL

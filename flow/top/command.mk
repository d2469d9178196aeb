# DFFHQx4 has no scan twin, and the platform's config.mk overwrites DONT_USE_CELLS unless make gets it here.
# RVT and SLVT are read only for the clock gate that the wrapper names and for the metal-free ECO.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL

# Results repeat exactly only at a fixed thread count.
TOP_CORES = 8

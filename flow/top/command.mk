# DFFHQx4 has no scan twin, and the platform's config.mk overwrites DONT_USE_CELLS unless make gets it here.
# RVT is read only for the clock gate that the wrapper names.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Results repeat exactly only at a fixed thread count.
TOP_CORES = 8

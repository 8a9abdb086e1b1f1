# A kept slice outline that 63% would make shorter: with a minimum height of 120 um the core at 63%
# of release 1.2's cells is 129.87 um high, more than a 2.16 um step below the kept 137.16 um.
DIE_AREA = 0 0 153.36 139.32
CORE_AREA = 1.08 1.08 152.28 138.24
CORE_UTILIZATION = 63
CORE_ASPECT_RATIO = 0.86
CORE_MIN_HEIGHT = 120

[INFO DRT-0165] Start pin access.
[INFO DRT-0076]   Complete 1000 pins.
[ERROR DRT-1231] Access point check stopped.

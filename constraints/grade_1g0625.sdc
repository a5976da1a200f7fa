# THE SPECIFICATION'S GRADE, 1.0625 GHZ
# The core period of this grade in ps. Every figure that follows it (the clock, the crossings' and
# the core reset's bounds) is derived from it in the files that follow. The port delays are the
# neighbours' and stay absolute. The layout implemented at 1.25 GHz signs off at this grade too.
set ::core_period 941

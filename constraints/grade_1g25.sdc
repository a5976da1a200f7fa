# THE 1.25 GHZ GRADE
# The core period of this grade in ps. Every figure that follows it (the clock, the crossings' and
# the core reset's bounds) is derived from it in the files that follow. The port delays are the
# neighbours' and stay absolute. The layout is implemented at this grade.
set ::core_period 800

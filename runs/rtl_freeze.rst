RTL freeze
==========

The RTL is frozen as it stands after the change that adds the core busy flag (commit 99e200f). Later RTL
changes need a reason from a report, a review or a failing test, and each is recorded here.

At the freeze the bench passes every run (cycles per translation 1.706, hit latency 5 cycles, restart
latency 4 cycles), and the function group passes with coverage and mutants. The figures below are those of
run place_10 (runs/place_10.rst), which synthesized and placed the frozen RTL.

=============================================== ===========================
figure                                          value
=============================================== ===========================
synthesized cells                               65,420 (13,955 flops)
synthesized standard-cell area (LEF)            9,500 um2
macro area (12 x 256x128, 3 x 64x256)           21,522 um2
buffer allowance of the floorplan               729 um2
core at 50% starting utilization and 3:1        436.5 x 145.5 um (63,521 um2)
die                                             438.6 x 147.7 um
placed area with macros                         33,193 um2 (52% of the core)
placed standard-cell area with taps and repair  11,671 um2
=============================================== ===========================

The core is sized by the floorplan stage from the synthesized cell area, the buffer allowance and the macro
area at 50% utilization, at an aspect ratio of 3.00.

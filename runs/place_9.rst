Placement with one-hot grants, phase-gated slots and setup repair
=================================================================

Two RTL changes and one flow change went into this run, all aimed at the paths of runs place_6 and
place_7:

- the scheduler hands every grant to the slots as a one-hot vector, and its round-robin pick works on a
  registered mask of the positions above the last grant with a prefix OR, in place of a subtraction and an
  index compare in every slot;
- a slot's control register is clock-gated by its own registered phase (open while busy and on a new walk)
  instead of by the OR of every late event, so the grants no longer reach a clock gate's enable;
- the placement stage runs ``repair_timing -setup`` (10% of the violating endpoints) after
  ``repair_design``, which resizes the weak repeaters left by the timing-driven global placement.

The bench results did not change (cycles per translation 1.706, hit latency 5, restart latency 4), and
the function group passed with mutants (``signoff run --only lock,design,bench,coverage,mutants``).

``make place FLOW_BUILD=build/place_9 THREADS=8`` took 28 minutes from synthesis. Figures at the slow
corner in mode ``func``, with ideal clocks and placement parasitics:

============================== ===================== =====================
figure                         place_6               place_9
============================== ===================== =====================
cells after synthesis          65,597                65,351
flops                          13,951                13,952
SLVT share after synthesis     2.7%                  2.0%
setup WNS before repair        (no repair)           -149.3 ps
setup WNS after repair         -467.3 ps             +10.2 ps
setup WNS after legalization   (same)                -57.2 ps
setup TNS                      -82,168 ps            -177.6 ps
hold WNS (ideal clocks)        7.4 ps                5.4 ps
area with macros               33,402 um2 (52%)      33,199 um2 (52%)
============================== ===================== =====================

The repair took 130 iterations and resized 212 cells (181 of them by threshold voltage). Legalization cost
67 ps. Three endpoints still fail, all address pins of the guest directory macros. Their path runs from a
slot's control register through the scheduler's pick of the redirect or lookup walk, where synthesis built
the 16-way select of the slot's page as a chain of seven AO221 cells (about 300 ps), into the guest cache's
port arbiter and the macro's 50 ps setup.

``scripts/check_floorplan.py`` passes every item on this database.

Not run here: the clock tree, routing, the shift mode and the fast corner.

Testbench results
=================

The self-checking testbench checks every fill word against the reference model and measures the throughput
and the two latencies at the ports. The latencies are counted in rising edges of ``clk`` as the
interface specification defines them (section Latencies at the ports), and the testbench prints the largest
value seen in its run. The throughput workload is defined in the specification, section Throughput.

The figures below come from the repaired RTL at commit 53ba03c, in the function group of its CI run
(``signoff run signoff/pmh.toml --only lock,design,bench,coverage,mutants``), in which all 16 bench items
passed. They equal those of the RTL before the repairs. The test ``restart_order``, which runs after
``latency``, holds every restart latency of two restarts behind a guest directory fill to at most 5.

================================================== ========== ========== ===================
figure                                             limit      measured   bench run
================================================== ========== ========== ===================
cycles per translation, 16 walks in flight         2.0        1.706      ``test=workload``
hit latency, request port to leaf read (cycles)    6          5          ``test=latency``
restart latency, restart leaf to guest cache read  5          4          ``test=latency``
(cycles)
cycles per translation, 4 KB nested pages          none       2.882      ``test=workload4k``
================================================== ========== ========== ===================

The limits are those of the statement of work, sections Function and Targets. The workload with 4 KB
nested pages costs a nested leaf read per translation and is reported without a limit.

These runs simulate the RTL with the behavioural SRAM models. The netlists were not simulated in this run.

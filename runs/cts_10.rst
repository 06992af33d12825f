Clock tree on the frozen RTL's placement
========================================

``make cts FLOW_BUILD=build/place_10 THREADS=8`` built the trees on the placement of run place_10 (the
frozen RTL) with the stage of run cts_9, in 82 minutes.

Setup repair of the worst 10% of 4,830 failing endpoints took the slow corner from -172.5 ps to +8.4 ps
(607 resized cells, 465 of them by threshold voltage, 53 buffers). Hold repair at the fast corner started
from -127.5 ps on 5,960 endpoints, again the scan inputs between gated and ungated flops.

============================ ==================================
figure                       place_10 after the tree
============================ ==================================
setup WNS / TNS, slow        +0.1 ps / 0
setup WNS, fast              +151.8 ps
hold WNS, slow / fast        +10.6 ps / +8.3 ps
core register insertion      mean 407 ps slow, 257 ps fast
core register skew           148.5 ps slow, 110.2 ps fast
macro lead on the mean       63.1 to 127.3 ps slow, 32.0 to 76.0 ps fast
APB register skew            98.7 ps slow, 74.7 ps fast
design area with macros      34,443 um2 (54%)
============================ ==================================

The macros lead the registers by up to 127 ps at the slow corner, about twice the 60 ps aimed at; the
cause was not analysed in this session. The database was not routed in this session, since the detailed router needs about 28 GB
and the machine holds one such run at a time.

Density and strict antenna probes
=================================

Sign-off's DRC leaves density out at both levels, and its antenna check reads
the layout database, where a hardened partition's abstract has no antenna
values. Two runs with the kit's own decks look at both on the GDS files. They
are probes, not project checks, and are not wired into make. The block is
handed over without fill (Integration notes, Fill), so the density figures
are what the chip's fill starts from.

Release layouts
---------------

Both probes ran on GDS streamed from the layouts of release run 1.0
(``release.rst``). The work tree's ``final.def`` of each level has the same
SHA-256 as the clean checkout's; the GDS files differ only in their header
dates.

The kit's ``run_drc.py --density_only --density_thr=2`` took 2.5 minutes on
the partition and 14 minutes on the top's merged GDS, partitions included.
Both fail, since neither level carries fill. Violated rules on both: AFil.g,
M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c.

=========== ========= ========= ============== ==============
layer       minimum   maximum   ``sfs_search`` ``firenzo_sfs``
=========== ========= ========= ============== ==============
Activ       35%       55%       34.10%         32.97%
GatPoly     15%                 19.78%         19.88%
Metal1      35%       60%       30.00%         28.38%
Metal2      35%       60%       20.73%         18.00%
Metal3      35%       60%       24.24%         21.97%
Metal4      35%       60%       25.38%         21.19%
Metal5      35%       60%       12.70%         13.72%
TopMetal1   25%       70%       11.48%         10.95%
TopMetal2   25%       70%       0.00%          15.69%
=========== ========= ========= ============== ==============

The kit's ``antenna.drc``, with the diode credit removed for any driver that
only a higher metal joins (the stricter reading, made by three ``sed``
substitutions on a run-time copy of the deck), ran flat on the top's merged
GDS in 15 minutes on one thread. Its report lists all 31 rule categories and
holds no item.

Earlier layouts
---------------

On the partition signed off at 7b46c3d the density deck read Activ 33.94%,
Metal1 29.52%, Metal5 12.66% and TopMetal2 0%, with the same violated rules,
and the strict antenna deck on the top of 9016ef8 found no violation in 18.5
minutes.

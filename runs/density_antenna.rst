Density and strict antenna probes
=================================

Sign-off's DRC leaves density out at both levels, and its antenna check reads
the layout database, where a hardened partition's abstract has no antenna
values. Two runs with the kit's own decks looked at both on the GDS files that
the last whole sign-off runs read (partition at 7b46c3d, top at 9016ef8).
Neither is a project check, and neither is wired into make.

Density
-------

The kit's ``run_drc.py --density_only`` on ``build/sfs_search/final.gds``
(3.6 minutes) fails, since the flow inserts no metal or active fill::

    Activ      Density % = 33.94%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.16%  [Min = 15.00%]
    Metal1     Density % = 29.52%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 20.15%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 23.04%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 24.64%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 12.66%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 11.52%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    Violated rules are : {'TM1.c', 'M4.j', 'M1.j', 'M3Fil.h', 'TM2.c', 'M4Fil.h', 'AFil.g', 'M5Fil.h', 'M3.j', 'M2.j', 'M5.j', 'M2Fil.h'}

Every layer from Activ to TopMetal2 is under its minimum, so both levels need
fill before tape-out. The top was not run. This is listed as open in the
README and in the integration notes.

Strict antenna deck
-------------------

The kit's ``antenna.drc``, with the diode credit removed for any driver that
only a higher metal joins (the stricter reading), was run flat on the top's
merged GDS, partitions included (66 million polygons, 18.5 minutes on one
thread). It found no violation: the report holds no item.

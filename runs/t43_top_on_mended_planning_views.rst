Top: placed again on the mended planning views, to global route
================================================================

After run t42, ``flow/views.tcl`` gives the partition's planning views the
supply strap cuts that the partition's global route stage makes beside the
memories' pin edges, so that their LEF equals the hand-off LEF byte for byte.
``make global-route-top`` then ran from the top's synthesis through
floorplan, grid, scan, placement, tree and global route (8 threads pinned to
cores 6 to 13, 31 min in all), on those planning views and then on the
signed-off partition's hand-off views.

The grid stage removed its 2,448 strap stack shapes at each end as before,
and the power grid check found every shape of VDD and VSS connected. An
OpenROAD script run by hand on the global route's database (not part of the
flow) counted 17,040 supply vias from M5 up over the partitions, all on the
partition's supply pins as the database holds them; it was not tried on a
database with a fault.

============================== ============== ==============
Figure                         run t42        run t43
============================== ============== ==============
setup at placement             +1.8 ps (t40)  +1.8 ps
tree: setup at SS              -0.5 ps (2)    -0.5 ps (2)
tree: hold at SS / FF          +27.1 /        +27.1 /
                               +8.8 ps        +8.8 ps
global route: setup at SS      +16.9 ps       +16.9 ps
global route: hold at SS / FF  +30.0 /        +30.0 /
                               +8.1 ps        +8.1 ps
overflow                       0              0
============================== ============== ==============

Not run: the detailed route, finish, GDS and sign-off of this database, so
whether the macros, lvs and drc misses of run t42 are gone has not been
judged by the sign-off.

Bump map and partition supply pins
==================================

Run 025 left the top's sign-off ``ir`` open on VSS at 2.89% (20.25 mV at a draw point of
``u_quad3``), against the top's 2.5%. The IR sum check split that figure at the worst pin into
the top's grid down to the nearest landing (11.22 to 12.78 mV) and the partition's strap pin
from that landing to the draw point (7.46 to 9.03 mV). Two design causes stood behind it.
The bump map gave VDD three rows of bumps and VSS two (48 and 30 bumps), though both rails
carry 262.6 mA, so VSS dropped 1.83% at the landings against 1.36% on VDD. And the
partition's supply pins were 0.12 um M5 straps, each taking up to 2.4 mA from the top through
stacks of six cuts a layer.

Changes
-------

- Bump map: both rails alternate along every row of the 50 um grid, and the alternation moves
  on by one bump every second row, 39 bumps a rail (specification, section Bumps). The feed
  points were regenerated from the rebuilt top: 125 on VDD and 128 on VSS.
- Supply pins: 0.408 um wide, the widest of M5's width table under the rules' 0.48 um
  maximum, at the same 24 pins a net and 5.832 um pitch. The top's stacks onto them now hold
  6 x 5 cuts a layer instead of 6 x 1. The partition's M2-to-M5 stacks keep two columns: the
  first build without that limit overflowed one gcell edge on M2 at global routing, because
  the wider stacks took 10% of M3's tracks.

The partition was judged at placement and global routing before detailed routing: no
overflow, M5's resource 401,729 to 359,571 (usage 15.1%), M3's 423,541 to 418,581, the
tightest area at 90% of what detailed routing can fill, placed setup slack at SS +26.4 ps in
func and mbist as before. It routed with 0 violations.

Each change was judged by sign-off's ``ir`` on its own output folder. ``--only ir`` alone
gave the partitions no current at all (every partition pin drew 0.01 mA or less), because
a partition's power is its own run's, which the command takes through ``levels``. Every
judging run was therefore ``--only levels,ir``. The bump map alone ran on run 025's layout;
the pins alone on the rebuilt top with the old feed points.

Results
-------

Worst pin of each net, in mV, from the IR sum check on each run's files. The grid part is the
top's grid down to the landing, the pin part the strap from the landing to the draw point, each
as the check's lower and upper bound. Currents are the worst over the four partitions.

==============================  ===============  ===============  ===============  ===============
Figure                          run 025          bump map only    pins only        both
==============================  ===============  ===============  ===============  ===============
sign-off ir, VDD                2.25% (15.75)    2.55% (17.82)    0.82% (5.73)     1.07% (7.47)
VDD grid part                   7.86 to 9.50     9.06 to 12.01    3.10 to 4.49     4.27 to 6.36
VDD pin part                    6.24 to 7.88     5.81 to 8.76     1.24 to 2.63     1.11 to 3.21
sign-off ir, VSS                2.89% (20.25)    2.61% (18.28)    1.37% (9.59)     1.07% (7.49)
VSS grid part                   11.22 to 12.78   7.75 to 10.92    6.80 to 7.83     3.17 to 5.87
VSS pin part                    7.46 to 9.03     7.36 to 10.53    1.76 to 2.79     1.62 to 4.32
top's grid at landings, worst   1.83%            1.72%            1.12%            0.91%
sum with the partition          2.06%            1.95%            1.36%            1.15%
current at one pin (mA)         2.41             2.72             3.06             3.96
in one strap segment (mA)       1.72             1.91             2.32             2.99
per um of strap width (mA/um)   14.3             15.9             5.7              7.3
through one stack (mA)          1.46             1.62             1.58             2.05
==============================  ===============  ===============  ===============  ===============

Run 024, on the same design as run 025, read VSS 20.26 mV at the same pin, split into 11.23
to 12.80 mV of grid and 7.47 to 9.04 mV of pin, within 0.02 mV of the first column.

The bump map alone moved the drop from VSS to VDD, as expected of taking nine bumps from VDD,
and left both over 2.5%. The wider pins alone took most of the drop away, in the pin and in
the stacks, and left the imbalance of the old map (VSS 1.37%, VDD 0.82%). Both together give
1.07% on each net. Run 024's mesh at 5.4 um was the first of the three attempts at this item,
and these are the second and third.

The worst pin currents rose with the wider pins, while the mean of a pin stays at 2.15 mA
(51.5 mA over 24 pins). How the command shares a partition's current among its pins was not
looked into. The kit's technology LEF states no current
density limit, so none of these currents was checked against a limit.

Misses on the way
-----------------

The first full partition sign-off on the wider pins failed ``electrical``::

  fail slew/func/SS: 8 pins over; worst load_slew7025/A 0.3501 ns (at most 0.32),
       scan_enable2018/A 0.3466 ns (at most 0.32)

The slew repair at global routing, which frees the scan enable tree for one pass, had sized the
top enable net's driver down from BUFx12f to BUFx2 behind four buffers that it added on that
net (about 200 um of wire, eight loads). The tree's buffers now stay held, and only its nets are
freed. The next partition run passed (setup +28.9 ps, hold +8.6 ps).

The first full top sign-off on that partition passed ``ir`` (the last column above) and failed
``drc``::

  fail rule/M4.W.3: 842 of 'M4 vertical width may not be an even integer multiple of its
       minimum width' at (615.48, 63.12) in lpbk_top, ...

The rings' M4-to-M5 vias had taken the full strap width, with M4 pads 96 nm tall. In the
partition's own run the rings' LEF pins cover those pads, but the top's view of the partition
holds no ring layout. The rings' vias now keep two columns, as the rails' stacks do, which
gives the 24 nm pads of before. A KLayout scan of the rebuilt top's GDS for M4 edges of an even
multiple of 48 nm found none, against 10,560 on the failing build. The partition's sign-off
then passed again (29 checks, setup +30.2 ps, hold +8.9 ps).

Not checked: the figures in the last column come from the top run before the ring via fix,
which changes only the partition's inside; the full runs that follow give the final figures.

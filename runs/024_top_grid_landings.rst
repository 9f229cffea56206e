Top grid at the partitions' landings
====================================

Sign-off's ir check of the top draws each partition's whole current at one node of each of its
M5 strap pins, at the partition's middle row, and read 5.39% on VDD and 5.80% on VSS there in
runs 017 and 018. The IR sum check then read only the top's own instances, which left out the
top's grid where the partitions' current enters it, four times the top's own current. The check
now also reads the drop at every landing of the top's M5-to-M8 stacks on a partition strap pin,
from the same run's voltage and current files: current flows along a strap only toward its draw
node, so the partition's worst draw node, less the strap's I R from a landing to its draw node,
bounds the drop at every landing from above.

On run 018's files the landings dropped up to 20.1 mV (2.87%) on VDD and 23.5 mV (3.35%) on VSS,
over the top's 2.5%, and 3.57% with the partition's 0.22%. That is a miss of the top's grid, not
of the command. Along the worst path, M9 took about two thirds of it, the M5-to-M8 stack about
4 mV and M8 the rest. The fix halves the mesh's resistance: each net's M8 and M9 straps now stand
every 5.4 um (1.6 um wide, 1.1 um apart, the spacing that the rules allow between straps of this
length) instead of 10.8 um, which also doubles the landings on each partition strap (504 a net)
and halves the distance from a draw node to its nearest landing. The top was rebuilt from its
grid stage on commit ``52530ce`` (unchanged partition), and ``signoff run signoff/lpbk_top.toml
-j 6`` ran on it in 28 minutes.

Results
-------

::

  PASS  routing      6 of 6 items passed, 363 s
  PASS  slack        96 of 96 items passed, 422 s
  OPEN  ir           1 of 2 items passed, 465 s
          fail drop/VSS: 2.895 % (at most 2.5), 20.3 mV at u_quad3 (701.976, 63.45)
  PASS  drc          3 of 3 items passed, 1629 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF OPEN lpbk_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

From the IR sum check on the same run::

  VSS    u_quad3: draw point 20.26 mV (2.90%) = top's grid to the landing 11.23 to 12.80 mV + strap pin
         7.47 to 9.04 mV; 504 landings, at most 12.80 mV (1.83%) at 769.044 61.940
  worst  partition 0.22% + top 1.83% = 2.05%  pass

=================================  ======================  ======================
Figure                             run 018 (10.8 um)       this run (5.4 um)
=================================  ======================  ======================
ir, sign-off, VDD                  5.39% (fail)            2.25% (pass)
ir, sign-off, VSS                  5.80% (fail)            2.90% (fail, tool row)
top's grid at the landings, VDD    at most 2.87%           at most 1.36%
top's grid at the landings, VSS    at most 3.35%           at most 1.83%
top's own instances, VDD / VSS     1.76% / 2.14%           0.81% / 0.93%
sum with the partition (0.22%)     3.57%                   2.05%
landings a net, each partition     240                     504
feed points VDD / VSS              78 / 48                 156 / 98
setup slack (SS), hold (FF)        +27.7 ps, +8.8 ps       +39.1 ps, +10.2 ps
drc, routing                       clean                   clean
=================================  ======================  ======================

What stays open is the point model. Of the 20.3 mV at the worst VSS draw node, 7.5 to 9.0 mV lie
in the strap pin between the nearest landing and that node, where about 2 mA of the partition's
current runs along 0.12 um of M5. Inside the partition the current reaches the straps from the
rails all along their length, and the partition's own sign-off reads 0.22% with its straps fed as
pins. The pending row ``lpbk_top:ir:drop/VSS`` carries both figures, and VDD no longer needs one.

Current density is not judged. The worst current drawn at one strap pin is 2.42 mA (VDD,
``u_quad2``), and the worst through one stack 1.46 mA. The kit's technology LEF states no current
limit, so neither was checked against one.

Not checked: the bound uses the partition's voltage in the run's voltage file as its worst draw
node, which holds for the partition that sets the run's worst voltage (the two are equal) and was
not confirmed for the others. The rebuilt top holds 98,219 instances against run 018's 98,625,
a difference that was not looked into.

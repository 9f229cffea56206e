Top sign-off fed at the bump pads, and flat timing
==================================================

The top's grid now takes its feed points only under the bump pads that the specification states,
and each rail's M9 straps repeat every 10.8 um so that every pad covers one. The top was rebuilt
from its power grid stage on the partition of run 015. ``signoff run signoff/lpbk_top.toml -j 8
--record`` ran on commit ``3dec0f6`` and ended ``SIGNOFF OPEN`` after 24 minutes: 28 checks passed,
and ir stands open under the pending row ``lpbk_top:ir``. The flat timing script then ran on both
routed netlists with both levels' sign-off extraction, in all four modes at SS and FF.

Results
-------

::

  PASS  crossings    15 of 15 items passed, 174 s
  PASS  electrical   25 of 25 items passed, 184 s
  PASS  slack        96 of 96 items passed, 186 s
  PASS  gatesim      20 of 20 items passed, 515 s
  PASS  drc          3 of 3 items passed, 1264 s
  PASS  mutants      2 of 2 items passed, 1412 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN lpbk_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

========================  ==========================  ==========================
Figure                    run 016                     this run
========================  ==========================  ==========================
setup slack (SS)          +27.3 ps                    +27.7 ps
hold slack (FF)           +9.8 ps                     +8.8 ps
feed points               every M9 strap (36 a net)   bump pads (78 VDD, 48 VSS)
drop, top's instances     4.7 mV (no partition load)  12.3 mV VDD, 15.0 mV VSS
drop at the partitions    26.7 mV (3.81%)             37.8 mV VDD, 40.6 mV VSS
power (TT, workload)      184.0 mW                    184.0 mW
========================  ==========================  ==========================

The worst func setup path runs from ``scan_in[24]`` to a ring-domain scan input, which func times
against the PIPE budget, and the worst hold path is ``ring_in[7]`` in shift at FF.

Static drop
-----------

The drop that sign-off reports at the partitions rests on its model of a hardened block: each
partition's 36.1 mW is drawn at one point of each of its M5 pin shapes, level with its middle row,
so about 1.4 mA runs along a few microns of a 0.12 um strap. In the partition the rails feed the
straps along their whole length, and the partition's own run reads 0.22%. The project's IR sum
check reads the top's own 98,625 instances instead::

  VDD    top's own instances: 98625, worst 12.32 mV at u_log.u_mem0.rdata\[132\]$_DFF_P_
  VSS    top's own instances: 98625, worst 14.95 mV at clkbuf_3_2__f_core_clk
  worst  partition 0.22% + top 2.14% = 2.36%  pass

With the bump grids set from the die's corner (VDD at x = 25 + 50i), a trial gave 16.7 and
17.0 mV at the far corners. Centred on the die, the corners are served alike.

Flat timing
-----------

::

  flat func SS: setup WNS 27.3 ps TNS 0.0 ps, hold WNS 20.7 ps TNS 0.0 ps
  flat func FF: setup WNS 291.3 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps
  flat mbist SS: setup WNS 27.3 ps TNS 0.0 ps, hold WNS 20.7 ps TNS 0.0 ps
  flat mbist FF: setup WNS 291.3 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps
  flat shift SS: setup WNS 3995.7 ps TNS 0.0 ps, hold WNS 20.7 ps TNS 0.0 ps
  flat shift FF: setup WNS 4488.0 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps
  flat capture SS: setup WNS 3995.7 ps TNS 0.0 ps, hold WNS 20.7 ps TNS 0.0 ps
  flat capture FF: setup WNS 4488.0 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps

An earlier flat run read the constraints before it knew that the trees were built, so its port
budgets counted from an ideal clock and ``scan_out[19]`` missed by 192.1 ps. Sign-off counts from
the registers' mean arrival, and so does the script now.

Not checked
-----------

In the flat runs 220 drivers have no parasitics, 216 of them tie cells in the partitions and four
at the top, whose nets are constant. The flat FF hold (+7.4 ps) matches the partition's own
margin (+7.3 ps), so the partition's views did not hide a hold miss at the top.

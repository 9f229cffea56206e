Clean-checkout make signoff and the release bars (release 1.2)
===============================================================

``make signoff`` ran once from a fresh clone of commit ``5b275d8`` with an empty ``build/``, in
103 minutes. It rebuilt both levels from synthesis to GDS through the new ECO stage, ran the
sign-off command on each with ``--record``, built the hand-off views from the ECO stage's
output and ran the project's own checks on the routed levels, among them the new step that
rebuilds the spare cluster tables and compares them with the committed ones. Then ``signoff run
--release`` ran on each level in the same clone with its own output folder, the partition's
beside the top's sign-off and the top's beside the hand-off and the own checks. Against release
1.1 the commit carries the ECO stage with the spare clusters as its first change list, the
``[frozen]`` sections, flat timing at TT, and the scan chain check's spare prefix.

Steps
-----

::

  PASS  quad-build (48 s)
  PASS  quad-signoff (603 s)
  PASS  top-build (113 s)
  PASS  top-signoff (1052 s)
  PASS  handoff (861 s)
  PASS  handoff_sdc (433 s)
  PASS  flat_timing (113 s)
  PASS  timing_classes (1352 s)
  PASS  flat_timing_classes (1571 s)
  PASS  ir_sum (2 s)
  PASS  hold_margin (1 s)
  PASS  scan_shift_quad (3 s)
  PASS  scan_shift_top (5 s)
  PASS  scan_chains_quad (3 s)
  PASS  scan_chains_top (3 s)
  PASS  spare_clusters (2 s)
  PASS  reset_x (0 s)
  PASS  slvt (1 s)
  PASS  floorplan (3 s)
  PASS  memory_paths (7 s)
  PASS  record_latency (1 s)
  PASS  mbist_results (29 s)
  signoff: 0 listed misses
  signoff: 22 passed, 0 failed

The two sign-off steps ended with::

  SIGNOFF PASS lpbk_quad: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpbk_top: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable under ``--record``, which writes the figures instead. Both levels
and the project's scripts pass, so the design is signed off on this commit.

Release bars
------------

::

  signoff run signoff/lpbk_quad.toml --release -j 4    SIGNOFF PASS lpbk_quad: 30 passed (17 min)
  signoff run signoff/lpbk_top.toml --release -j 6     SIGNOFF PASS lpbk_top: 31 passed (23 min)

Frozen
------

Both levels' ``frozen`` check passed its nine items (ports, netlist, logic, placement, clock
tree, pins, pin order, outline, and no except name that matches nothing)::

  lpbk_quad  cells_added=950 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=289
  lpbk_top   cells_added=1045 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=272

The ECO stages' own reports give 970 and 1,067 cells added and 48 and 22 existing nets rerouted
besides 220 and 242 new tie nets. Sign-off leaves out the tie-high cells, whose only signal pin
is open, and counts the new tie nets among the rerouted ones.

Figures
-------

=================================  ==========================  ==========================
Figure                             run 028 (release 1.1)       this run (release 1.2)
=================================  ==========================  ==========================
partition verdict                  SIGNOFF PASS, release PASS  SIGNOFF PASS, release PASS
top verdict                        SIGNOFF PASS, release PASS  SIGNOFF PASS, release PASS
partition setup SS / hold FF       +30.2 / +8.9 ps             +30.2 / +8.9 ps
top setup SS / hold FF             +132.8 / +10.0 ps           +118.3 / +6.6 ps
flat setup SS / hold FF            +29.8 / +9.0 ps             +29.8 / +6.6 ps
flat setup TT                      not run                     +289.2 ps
power, partition / whole           36.09 / 183.8 mW            36.10 / 183.9 mW
partition cells placed             33,502                      34,472
partition cell area                5,948.0 um2                 6,063.2 um2
partition utilization              56.4%                       57.1%
top cells placed                   24,946                      26,661
top cell area                      3,937.8 um2                 4,182.4 um2
spare cells, partition / top       none                        970 / 1,067 (20 / 22 clusters)
frozen cells added / moved         no ECO stage                950 and 1,045 / 0 and 0
frozen nets rerouted               no ECO stage                289 and 272
ir, sign-off, partition            0.23%                       0.25% (VSS)
ir, sign-off, top VDD / VSS        1.07% / 1.07%               1.07% / 1.07%
IR sum with the partition          1.19%                       1.16%
memory paths into rings / logs     631.9 / 207.3 ps            632.0 / 136.9 ps
memory paths out, least            678.7 ps                    673.5 ps
SLVT partition / top / whole       5.1% / 1.3% / 4.5%          5.0% / 2.0% / 4.5%
scan chains                        6 x 1,557-1,558, 4 x        the same, spare flops on none
                                   1,302-1,303
make signoff                       21 of 21 steps, 111 min     22 of 22 steps, 103 min
=================================  ==========================  ==========================

The partition's routed DEF before its ECO stage has the same components as run 028's. The top's
does not, because its floorplan reads the partition's views, which now come from the ECO
stage's output, and it was rebuilt from there. Its worst FF hold path is a scan input between
the gated configuration clock and the merge, +6.6 ps against the 5 ps margin, and its worst log
macro input path has 136.9 ps against the 40 ps bound. The layout and sign-off figures equal
run 030's on the working build.

Not checked: no metal-only change has been made on the spares, so the procedure that the
integration notes give for one has not been run.

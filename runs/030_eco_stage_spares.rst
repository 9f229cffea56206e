ECO stage and spare clusters on the working build
=================================================

The working build of release 1.1 (run 027's layout) was taken through the new ECO stage of
both levels. The stage reads the routed database, applies the level's change lists in order,
fills what they leave, routes incrementally, stops on any router violation, wiring fault or
drc marker, and writes the database, DEF and netlist that the later stages read. Its first
change list places the spare clusters (specification, section Spare cells). Both levels were
then signed off on the result with the new ``[frozen]`` sections, and the project's own checks
ran on the routed levels. The route stage itself changed only in the files that it writes, and
the partition's routed DEF before the ECO stage has the same components as run 028's.

ECO stage
---------

::

  lpbk_quad  eco: cells added 970, removed 0, resized 0, moved 0; nets added 220, rerouted 48
             detailed route: 0 violations, check_wiring 0 faults, drc check: 0 markers
  lpbk_top   eco: cells added 1067, removed 0, resized 0, moved 0; nets added 242, rerouted 22
             detailed route: 0 violations, check_wiring 0 faults, drc check: 0 markers

The added nets are the clusters' tie nets. The stage's own timing (``eco.timing.rpt``) in
func, mbist, shift and capture at SS and FF::

  lpbk_quad  eco func:  slow setup 23.8 ps, slow hold 26.5 ps, fast setup 211.0 ps, fast hold 9.3 ps
  lpbk_quad  eco shift: slow setup 4340.2 ps, slow hold 26.5 ps, fast setup 4550.3 ps, fast hold 9.3 ps
  lpbk_top   eco func:  slow setup 106.5 ps, slow hold 29.0 ps, fast setup 361.0 ps, fast hold 7.3 ps
  lpbk_top   eco shift: slow setup 4012.8 ps, slow hold 29.0 ps, fast setup 4507.7 ps, fast hold 7.3 ps

mbist equals func and capture equals shift at both levels. The partition's figures equal its
finish stage's before the change to the last 0.1 ps, so the spares and the 48 rerouted
neighbours cost it nothing measurable.

Clusters at the top
-------------------

The top's first change list held 17 clusters (north band, the two gaps between log macros and
the PIPE strip). The cluster table then gave the log's, the merge's and the registers'
farthest cells 57, 65 and 77 um from their nearest cluster. They lie in the band under the log
macros (y about 8 um) and in the two channels beside the central region, where registers that
feed the inner partitions stand. Three clusters under the macros and one in each channel were
added, and every unit's farthest cell is now within 39.2 um of a cluster.

Sign-off
--------

::

  SIGNOFF PASS lpbk_quad: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  frozen       9 of 9 items passed
  figures: cells_added=950 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=289
  SIGNOFF FAIL lpbk_top (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Sign-off counts 950 cells added in the partition, not 970, since the 20 tie-high cells have
their only signal pin open. Its rerouted nets include the 220 new tie nets. The top failed
only ``record``, which compares with runs/signoff.csv: its cell area rose 6.2% and its
setup slack fell by 14.5 ps. A run with ``--record`` writes the new figures, as ``make
signoff`` does.

The top's layout before its ECO stage is not run 028's. Its floorplan stage reads the
partition's views, which now come from the partition's ECO output, and their figures
moved, so the top was rebuilt from its floorplan. Its worst FF hold path is a scan input
(``u_regs.lane_window[81]`` to ``u_merge.in_record[140]/SI``) between the gated
configuration clock and the merge's leaf, at +6.6 ps against +10.0 ps in run 028. It keeps
the 5 ps margin.

Own checks
----------

All passed on the routed levels: flat timing in all four modes at SS, TT and FF (setup +29.8
ps at SS, hold +6.6 ps at FF), IR sum 1.16%, hold margin (least +6.6 ps), scan shift through
all 28 chains, the chain checks with 80 spare flops off the partition's chains and 88 off the
top's, reset X, SLVT (2.0% at the top, 4.5% over the whole), floorplan, memory paths (632.0 ps
into the rings, 136.9 ps into the log macros, 673.5 ps out) and the MBIST results on the routed
netlists with planted faults.

=================================  ==========================  ==========================
Figure                             run 028                     this run
=================================  ==========================  ==========================
partition setup SS / hold FF       +30.2 / +8.9 ps             +30.2 / +8.9 ps
top setup SS / hold FF             +132.8 / +10.0 ps           +118.3 / +6.6 ps
flat setup SS / hold FF            +29.8 / +9.0 ps             +29.8 / +6.6 ps
partition cell area                5,948.0 um2                 6,063.2 um2
top cell area                      3,937.8 um2                 4,182.4 um2
partition utilization              56.4%                       57.1%
power, partition / whole           36.09 / 183.8 mW            36.10 / 183.9 mW
memory paths into logs             207.3 ps                    136.9 ps
=================================  ==========================  ==========================

Not run here: the timing classes and the hand-off views, which ``make signoff`` runs.

Both levels signed off on the wider supply pins
===============================================

With the fixes of run record "Bump map and partition supply pins", both levels were rebuilt
from the partition's grid stage in the working tree on commit ``45718a6`` and signed off in
full, the partition first (``signoff run signoff/lpbk_quad.toml -j 8``, 11 minutes) and then
the top (``signoff run signoff/lpbk_top.toml -j 8 --record``, 20 minutes), which wrote its
figures to runs/signoff.csv.

::

  SIGNOFF PASS lpbk_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  ir           2 of 2 items passed, 486 s
  PASS  drc          3 of 3 items passed, 1078 s
  SIGNOFF PASS lpbk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``ir`` reads 1.0676% on VDD (7.47 mV at ``u_quad0``) and 1.0701% on VSS (7.49 mV at
``u_quad1``). From the IR sum check on the same files, the worst VDD pin splits into 4.27 to
6.36 mV of the top's grid and 1.11 to 3.21 mV of pin, and the worst VSS pin into 3.17 to
5.87 mV and 1.62 to 4.32 mV. The top's grid drops at most 0.91% at the landings and 0.95% over
its own instances, so the sum with the partition's 0.23% is 1.19%. The pending row
``lpbk_top:ir:drop/VSS`` was removed, and the pending list with it.

=================================  ===============  ===============
Figure                             run 025          this run
=================================  ===============  ===============
partition setup SS / hold FF       +31.1 / +9.1 ps  +30.2 / +8.9 ps
partition power, ir                36.1 mW, 0.23%   36.1 mW, 0.23%
top setup SS / hold FF             +152.2 / +11.4   +132.8 / +10.0
top power                          183.8 mW         183.8 mW
top ir, VDD / VSS                  2.25% / 2.89%    1.07% / 1.07%
top verdict                        OPEN (ir)        PASS
=================================  ===============  ===============

The top's setup headline moved from 152.2 to 132.8 ps at SS with the rebuilt partition views.
Not run here: the release bars, flat timing and the project's own checks, which the
clean-checkout ``make signoff`` of the release runs.

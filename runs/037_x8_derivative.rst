x8 derivative on the working build
==================================

The x8 derivative ``lpbk_top_x8`` (specification, section x8 derivative) was built on the
working build from the released sources with ECO 1's patches and the derivative's own, beside
the released partition's build, which it reads and does not rebuild. Its first layout closed,
and three faults of the sources and the configuration, found by the first sign-off runs, were
fixed before it gave SIGNOFF PASS and passed the release bars.

Synthesis and layout
--------------------

The first synthesis of the derivative's top counts 10,870 logic cells (3,597 flip-flops,
1,817.7 um2) against the planned 11,500. The same synthesis counts 15,719 for the ECO 1 top.
The outline was derived from that area at the x16 central region's density (specification,
section Outline): 416.826 x 125.280 um, a central region of 106.69 um. The first attempt
closed without a changed setting::

  global route: no overflow
  detailed route and ECO stage: 0 violations, 0 wiring faults, 0 drc markers
  extracted: slow setup 128.0/0.0 ps  slow hold 38.7/0.0 ps  fast setup 361.7/0.0 ps  fast hold 9.8/0.0 ps
  crossing extracted fast u_quad1: pin 63.2 ps, insertion 133.3 ps, skew to the top's registers 9.6 ps

The layout stages together took about 1.5 min and the stream 12 s. A second build of the same
sources gave the same routed DEF and netlist to the byte.

First sign-off runs
-------------------

The first whole run failed ``design``, ``crossings`` and ``bench``:

- ``bench/runs``: the bench's plusargs named 14 tests, and sign-off takes twelve runs at most.
  The bench gained the test ``derivative``, which runs ``x8_map``, ``log_full`` and
  ``mbist_fault_x8`` one after another, each from a fresh model and a reset, and sign-off runs
  the eleven released tests and ``derivative``. The combined test fails on a log that stops at
  1,537 records, as ``log_full`` does.
- ``crossings``: top chains 12 and 13 end on ring endpoint registers (``u_ring.byte_in[7]``,
  ``u_ring.core_ready_delay[0]``), which drive ``scan_out[12]`` and ``[13]``. The ports are
  read only in shift, where ``test_mode`` hands the ring domain to ``core_clk``, so the path is
  listed as a crossing of func and mbist with that reason.
- ``bench``: every run failed on the lane order of the transmit ports::

    ERROR at 1248.5 ns: lane 0 transmit word 0 (index 0, skp 0): got 12000000 expected 48000000
    ERROR at 1248.5 ns: lane 3 transmit word 0 (index 0, skp 0): got 48000000 expected 12000000

  The derivative's top units imported ``lpbk_pkg::*`` and then its own sizes by name
  (``import lpbk_x8_pkg::QUADS``). Sign-off's bench simulator gave ``QUADS`` the wildcard's
  value (4), so both partitions were taken as mirrored, while the project's simulator and
  synthesis took the named import, as the language requires. A five-line case showed it. The
  named imports now stand ahead of the wildcard, which both read alike. The synthesized netlist
  is the same to the byte, so the layout did not change.

Sign-off
--------

::

  SIGNOFF PASS lpbk_top_x8: 30 passed; not applicable: antenna, rebuilt, faults, record
  figures: bench_line_gbps=256 bench_mbist_cycles=10323 synth_cells=10876 die_area_um2=52220
    cell_area_um2=2537.8 power_mw=98.579 period_ns=1 setup_slack_ns=0.13122 hold_slack_ns=0.009371
  SIGNOFF PASS lpbk_top_x8: 31 passed; not applicable: antenna, rebuilt, faults   (--release)

The run took 16.5 min at 8 cores, most of it in ``drc`` (the deck ran on 110 of the die's 546
windows). The ``levels`` check read the released partition's run.

The project's own checks on the derivative, on the same build:

=========================================  =========================================
Check                                      Result
=========================================  =========================================
flat timing, func and mbist (SS, TT, FF)   setup +29.8 / +273.4 / +354.1 ps, hold +26.2 / +15.6 / +9.0 ps
flat timing, shift and capture             setup +3,970.6 ps (SS), hold +9.0 ps (FF)
hold margin (5 ps)                         +9.4 ps at the top (FF, shift), +8.9 ps partition
IR sum                                     0.25% partition + 0.98% top grid = 1.24%
memory paths (40 ps)                       211.2 ps into the log macros, 684.7 ps out
record latency (12 cycles)                 ages 10 to 12
SLVT share                                 partition 5.0%, top 0.1%, whole 4.1%
scan shift, 16 chains                      12 x 1,557-1,558, 4 x 897-898, as committed
MBIST, RTL and routed netlist              10 of 10 macros, faults read at results 7 and 9
reset, four-state                          RTL pass; netlist as the grade's (three scan_out bits)
equivalence, routed netlist against RTL    equivalent
partition sources in the copy              15 files identical
=========================================  =========================================

The flat worst setup path runs from the top's ``quad_rst_n`` register into ``u_quad0``, as at
the x16. The clean-checkout run of release 1.5 repeats all of these.

Top route 8: a 2 ps hold margin in the ECO
==========================================

With the threshold stage of ``top-route-7`` mending small misses on
sign-off's parasitics after routing, the ECO's hold repair no longer needed
its 10 ps margin against the routing's changes, and the top's hold cells
(8.27%) were the one target that ``top-route-7`` left open among the
top's own checks. In a session of the ECO on the routed database of
``top-route-6``, stopped after the hold repair::

  hold margin   endpoints repaired   hold buffers   hold cells in all
  10 ps         392                  572            5,152
  2 ps          162                  194            4,774

Commit ``edb830a`` took the 2 ps margin, and the top was built again from
its routed database (the ECO, its routing, the final stage, sign-off's
parasitics and the threshold stage) on 12 threads. The ECO's routing ended
with no violation (961,968 um, 44 minutes).

The threshold stage of ``9ea6efd`` then found more hold misses than on
``top-route-7``, as expected, and left two items that it could not mend::

  Before: setup -28.7 ps (TNS -118.0 ps), hold -28.5 ps (TNS -47.1 ps), 12 slew violations
  Hold round 1, 353 cells to RVT: setup 5.6 ps (TNS 0.0 ps), hold -11.1 ps (TNS -11.1 ps), 7 slew violations
  After: setup 5.6 ps (TNS 0.0 ps), hold -0.6 ps (TNS -0.6 ps), 7 slew violations

The hold miss is a removal check of ``rst_core_n`` in the flow's view.
The stage was then extended step by step, each step run again on the same
database (about 15 minutes a step):

- The clock-leaf step in rounds, with the same figures. Sign-off's slack,
  electrical and clocks checks then read::

    FAIL  electrical   16 of 19 items passed, 144 s
          fail slew/func/SS: 1 pins over; worst place14593/A 0.3206 ns (at most 0.32)
    FAIL  slack        66 of 69 items passed, 144 s
          fail hold/func/FF: -0.000624 ns (at least 0), u_csr.seed[16]$_SDFFE_PN0P_/QN to u_head.head_seed[16]$_DFFE_PP_/D; 1 of 17457 endpoints miss, by 0.000624 ns in all
    PASS  clocks       39 of 39 items passed, 258 s

- Hold takes up to three clock buffers above the register, not only the
  leaf, and a net over the slew target whose driver is SLVT already gets
  an SLVT driver ahead of it. The stage read hold +1.9 ps, and sign-off
  passed slack (setup +2.4 ps, hold +1.9 ps) and clocks and failed
  electrical on the same pin, 0.3206 ns.
- Such a net's loads take RVT, whose inputs load it less: the pin went
  from 320.65 to 320.15 ps in the stage's view.
- The sharper edge is sought up to three drivers back: 320.19 ps.

The net is a row bit from ``place14594`` (BUFx5, SLVT) down the spine to
``place14593`` and a tap register; its slew is the wire's, and flavors
cannot take the last 0.2 ps off it.

``checks/hold_buffer_area.tcl`` on this database passes::

  PASS hold_buffer_area pfp_top: 4779 hold cells, 348.6 of 4519.5 um2 (7.71%) against 8%, 4774 named hold, 3273 new since placement and needed by hold at FF, 3268 both, 6_final.odb

Decision
--------

A top that passes sign-off with 8.27% hold cells was preferred to one that
meets the hold-cell target and misses sign-off on one pin by 0.6 ps, so
commit ``dc48507`` sets the ECO's margin back to 10 ps and keeps the
extended threshold stage (``top-route-9``). This is the fourth attempt at
the hold-cell target; it reached the target at a cost that flavors alone
could not pay. A 2 ps margin with a slew step in the ECO that leaves more
room on the row-bit nets of the spine is the next candidate; it was not
run.

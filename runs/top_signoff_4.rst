=====================================================
Sign-off 4: both levels and the project's checks
=====================================================

Both levels were signed off on one build, on the tree of commit 9f67e3d (layouts top_final_4 and
bank_final_4, RTL of commit 22c26a2), by the commands of ``make signoff`` run in sequence: the bank's
whole sign-off (bank_signoff_4), the top's (top_signoff_4), both with ``--record``, then the rule checker,
the floorplan checker and every project check. Commit 050daa3, which followed, adds the mutant proofs to
``make signoff`` and changes nothing that these runs read.

Verdicts::

   SIGNOFF PASS stq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank took 13 minutes and the top 24, of them most in drc.

Figures
=======

===========================================  ====================  ====================
figure                                       bank_signoff_4        top_signoff_4
===========================================  ====================  ====================
setup slack, SS                              +81.3 ps              +13.9 ps
hold slack, FF                               +4.3 ps               +4.0 ps
hold slack, SS                               +18.1 ps              +16.3 ps
clock skew / port skew (sign-off)            -                     48.2 ps / 28.3 ps
power (SS, the register files' model)        44.0 mW               391.3 mW with the banks
static IR drop                               0.156%                2.359%
placed cells                                 25,963                65,676
===========================================  ====================  ====================

Worst paths: at the top, setup from ``u_bank6`` into ``u_sel.hub_older[16]`` (+13.9 ps at SS) and hold
from ``scan_in[23]`` into ``u_bank7`` (+4.0 ps at FF). The bench gives 1000 drains and 2000 searches a
kcycle and a forwarding latency of 8 cycles. Mutants: 29 of 30 and 18 of 20 in control logic, with the
three survivors that ``make proofs`` shows cannot change an output (doc/surviving_mutants.rst).
Coverage 100% of lines and branches.

The project's checks on the same build
======================================

=====================================  ===========================================================
check                                  result
=====================================  ===========================================================
rule checker, bank and top             0 padding, 0 reserved-track, 0 clock-layer at each level
floorplan and scan targets             13 of 13 at each level
scan flush                             3 bank chains and 27 top chains, no wrong bit
four-state reset                       RTL and synthesised netlist of both levels pass
equivalence, placed netlists           both levels equivalent to the RTL (bank 4 s, top 2 s)
flat timing across the hierarchy       setup +17.5 ps SS, hold +11.2 ps FF; skew 54.8 ps SS,
                                       43.2 ps TT, 48.5 ps FF over 38,601 clock pins
IR drop, levels added                  2.512% VDD, 1.995% VSS (limit 3%)
SLVT share                             0% of 273,380 cells
mutant proofs (``make proofs``)        4 of 4 proofs pass
=====================================  ===========================================================

Cells and power
===============

``make cell-breakdown`` on these runs is committed as ``runs/top_final_4_cells.rst``. Of the top's 65,676
placed cells, 11,090 are logic, 3,014 registers and 364 clock gates, the synthesised netlist's 14,716
cells less the buffers that repair replaced. Layout added 36,587 repair buffers (21,373 for setup,
10,266 for slew), 10,029 hold buffers, 3,706 clock tree cells (3,139 of them latency padding) and 886
ties. The broadcasts to eight banks across the L (30,216 cells) and the response lanes (21,151) hold most
of them.
Of the 391.3 mW, 297.7 mW are the register files (240.1 mW from the kit's model, 57.6 mW that the
sign-off adds at 1.2 mW a macro), 25.4 mW the clock network, and 39.4 mW the top's own cells, 25.2 mW of
them in repair and hold buffers. The whole block has 273,380 placed cells against the requirements'
estimate of about 208,000 (1.31 times): synthesis gives 169,924 in all, below the estimate, and layout
adds the buffers, most of them on the top's long broadcasts and lanes and on the hold side of ports.

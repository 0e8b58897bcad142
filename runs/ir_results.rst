Static IR drop of both rails at both levels
===========================================

The sign-off's drop analysis reads each level's routed layout, with every
cell's power from a gate-level simulation of the top-level testbench's
workload run (``test=workload``) at TT. The power window is the run's peak
phase, 2,000 cycles from 445 ns to 2,445 ns: all four subchannels at 0.4 lines
a cycle, half reads, one read in eight corrected, the memory side taking and
giving a beat in 95% of cycles. The SRAMs carry the specification's powers
(3.5 mW a 64x256, 0.8 mW a 64x21, 0.9 mW a 64x28), and the kit has only a
typical, empty view of them, so every figure here that involves an SRAM is an
estimate. The analysis is static, at 0.7 V, with ideal supplies: the slice is
fed over its M6 pins, the top over the bump map's feed points on M9
(``signoff/mds_top.sources.toml``).

The specification's limit is 3% at 1.25 times peak power. Drop is linear in
current, so the figures at 1.25 times peak are those at peak times 1.25.

Slice (run ``slice_9``)
-----------------------

========= ========== ===================== ============ ==================================
Rail      Power      Worst drop at peak    At 1.25 x    Where
========= ========== ===================== ============ ==================================
VDDS      55.2 mW    0.356% (2.49 mV)      0.445%       read queue's 64x21 (145.4, 6.5)
VSS       55.2 mW    0.327% (2.29 mV)      0.409%       read queue's 64x21 (145.4, 6.5)
========= ========== ===================== ============ ==================================

.. image:: mds_slice_drop_VDDS.png
   :alt: Slice VDDS drop map, blue at no drop, red at 0.4%

.. image:: mds_slice_drop_VSS.png
   :alt: Slice VSS drop map, blue at no drop, red at 0.4%

Top (run ``top_12``)
--------------------

The top feeds VDD and VSS to its own cells and SRAMs and VDDS to the four
slices, which it sees as blocks, each drawing its own run's 55.2 mW. The
power is the sign-off's 319.0 mW for the whole, of which 220.9 mW is the
slices'.

========= ========== ===================== ============ ==========================================
Rail      Power      Worst drop at peak    At 1.25 x    Where
========= ========== ===================== ============ ==========================================
VDD       98.1 mW    1.846% (12.9 mV)      2.31%        bank 3's 64x28 (628.5, 279.0)
VDDS      220.9 mW   1.852% (13.0 mV)      2.32%        slice 0's supply pins (78.1, 115.0)
VSS       319.0 mW   1.869% (13.1 mV)      2.34%        bank 1's 64x28 (306.2, 279.4)
========= ========== ===================== ============ ==========================================

The four 64x28 SRAMs are still the worst points of VDD and VSS. The analysis
feeds each one's current into its M4 bars at the macro's centre, and the
core's M5 straps alone cross it only every 2.7 um; the record "Top static
drop" breaks the drop down by part and gives the fixes. Release 1.1 gave the
band's M9 to VDD and VSS and added M8 straps joined to M9 between the band's
pairs, which took VDD from 3.161% to 2.591% and VSS from 3.569% to 3.163%
(``top_6`` to ``top_8``). Release 1.2 adds two M5 straps of each net between
the core's over each 64x28 in the ECO stage, with stacks into M8 above, which
brings both rails within 2%.

.. image:: mds_top_drop_VDD.png
   :alt: Top VDD drop map, blue at no drop, red at 2.0%

.. image:: mds_top_drop_VSS.png
   :alt: Top VSS drop map, blue at no drop, red at 2.0%

Sum of the levels
-----------------

The drops of the two levels add on VDDS and VSS. VDD feeds the top alone.

========= ============== ============== ============== ============== =======
Rail      Slice at peak  Top at peak    Sum at peak    Sum at 1.25 x  Limit
========= ============== ============== ============== ============== =======
VDDS      0.356%         1.852%         2.208%         2.760%         3%
VSS       0.327%         1.869%         2.196%         2.745%         3%
VDD       --             1.846%         1.846%         2.308%         3%
========= ============== ============== ============== ============== =======

Every rail meets the specification's 3% at 1.25 times peak. The sign-off's
limit for the top is 2.0% on every rail, its share of the sum. VDD has no
lower level to share with, so the specification would leave it 2.4% at peak.

The pictures are made by ``flow/drop_map.py`` (``make drop-maps``) from the
pin voltages of the sign-off run's drop analysis; each pixel shows the worst
pin in it, blue at no drop and red at the level's share of the limit at peak
(0.4% for the slice, 2.0% for the top), dark red beyond it. Black is where no
cell pin lies (SRAMs, slices, channels without cells).

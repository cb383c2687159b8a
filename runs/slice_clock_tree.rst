Slice clock tree
================

The slice's tree is a BUFx12f tree estimated on M5. The 20 SRAM clock gates
are taken off the clock before the tree is built and hung on it afterwards,
one or two levels above the leaves, so that the macros see the clock about
30 ps before the registers and most of the 50 ps of hold at the 1,480 macro
inputs (design review, finding R10) needs no delay cells. The stock repair
is not run inside the tree step. Behind the tree the constraints are read
again with the tree built, setup and then hold are repaired with a 5 ps hold
margin at the slow and fast corners, and the cells are legalized.

First run
---------

The first tree clocked one macro at 712 ps against about 415 ps at the
registers. The placer had left its clock gate some 200 um away from the
macro, and the gated net has no repeaters.

::

     1   60.6  389.4   80.5  451.5 ^ u_level4.two_banks.u_bank0_low.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
               620.1  260.9  712.4 ^ u_level4.two_banks.u_bank0_low.u_macro/clk (fakeram_256x64)

The macro gates are now placed and fixed at the floorplan beside their
macro's clock pin and sized up to ICGx4 for the pin's 25 fF. A gate may only
hang on a buffer that no other gate lies ahead of, since one run had hung
a macro's gate behind another clock gate. Hold repair may add buffers
up to 60% of the cells: the tree's derates leave some 4,800 register ends a
few picoseconds short of hold, most of them scan hops, and the default cap
stopped repair with ends still failing.

The chains were tried both dealt out in turn and split into runs, and the
first three runs below had them dealt. Split runs needed 5,622 hold buffers
against 7,400, and stay. Each chain's output gate
now stands at its scan output, so that the long net ahead of it toggles in
functional mode as well and gets repeaters.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Cells
   * - Gates left to the placer
     - -99.4 ps
     - -82.0 ps
     - 25,794
   * - Gates at the pins, hold repair capped
     - 19.0 ps
     - -1.3 ps
     - 24,188
   * - Chains dealt in turn, cap raised
     - 13.1 ps
     - 5.8 ps
     - 26,227
   * - Chains split, cap raised
     - 15.3 ps
     - 6.1 ps
     - 24,631
   * - Final
     - 2.1 ps
     - 6.1 ps
     - 26,626

Final tree
----------

::

    lookup_clk slow registers 7741 latency_ps min 391.9 mean 403.6 max 432.5 skew_ps 40.6
    lookup_clk fast registers 7741 latency_ps min 246.2 mean 254.2 max 272.5 skew_ps 26.3
    flow: lpm_slice 07_cts: hung 20 macro clock gates: registers at 401.1 ps, macros at 297.6 to 441.3 ps, mean 394.2 ps

The tree has 722 buffers and repair added 6,459 hold buffers. At 26,626 cells
the slice stays far under the 80,000 cells of finding R10. The holding
register reaches the level 6 macros with 28.2 ps to spare behind the tree,
against 84.9 ps with ideal clocks, since the macros are clocked early. The
key inputs keep 25 ps of hold in hand (a minimum input delay of -25 ps) for
the skew between the top's reference registers and this partition.

Not met: the macro clocks spread from 297.6 to 441.3 ps, because near level 3
the tree has no buffer at the aimed arrival within 80 um. Not checked: wires
are estimated from placement, and the SRAM has a typical view only.

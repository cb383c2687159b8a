Scan chain order at the top
===========================

The whole sign-off run of ``lpm_top`` at commit dbfe073 left ``equiv`` and
``rtl`` open on one item each:

.. code-block:: text

   equiv  macros  fail  16 of 1208 macro inputs differ from the synthesised netlist:
                        u_slice0/scan_in[0], u_slice0/scan_in[1], ... and 11 more
   rtl    macros  fail  16 of 1208 macro inputs differ from the RTL:
                        u_slice0/scan_in[0], u_slice0/scan_in[1], ... and 11 more

The command was right. The chain order of the plan put the top's own
segment ahead of ``u_slice0``, so scan insertion moved the 16 scan inputs of
``u_slice0`` from the ports to the last flops of the band. Only port
rewiring can be declared as inserted logic, so the items were real
differences and not a fault of the command.

The lookup chains now follow the placement. The scan ports stand on the
south edge, so chain k enters ``u_slice3`` (the southern strip) at
``scan_in[k]``, runs north through ``u_slice2``, ``u_slice1`` and
``u_slice0``, and then through the band's segment k, whose AND gate with
``scan_en`` drives ``scan_out[k]`` through a repeater in each channel. The
RTL change is in ``lpm_top``'s slice-to-slice wiring only (``scan_in`` into
``u_slice3``, ``u_slice0``'s chain to ``scan_out``). The layout stitches
the band's segment onto ``u_slice0``'s scan output and takes that output off
its path to the port, so every partition input stays as the RTL drives it.
The host chains 16 and 17 are unchanged.

Both levels were rebuilt from this change. The slice's final netlist and DEF
are byte for byte the same as before, since only the top's wiring changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (dbfe073)
     - After
   * - ``equiv`` and ``rtl`` of ``lpm_top`` (``--only equiv,rtl``)
     - open, 16 partition inputs differ
     - pass, 6 of 6 items each
   * - Own equivalence of the final top netlist
     - passes with ``u_slice0``'s scan inputs redriven from the ports
     - passes on the netlist as built
   * - Scan shift through every chain
     - 18 of 18
     - 18 of 18 (chain 15: 4 x 552 slice flops and 49 band flops)
   * - Top finish stage, setup and hold (flow's own report, slow and fast)
     - +19.6 ps, +6.0 ps, 21,137 cells
     - +21.0 ps, +6.6 ps, 20,783 cells

Both ``tool:`` rows are gone from signoff/pending. The whole sign-off run of
the top on this layout is recorded in runs/signoff_runs.rst.

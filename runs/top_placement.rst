Top placement with the slice's own views
========================================

The top was first placed on the slice's placed abstract and slow view. Its
own registers stayed in the north band only once the scan swap kept each
rebuilt flop in its group, and the chains needed a top topology: lookup
flops in segments 0 to 15 between scan_in[k] and u_slice0/scan_in[k], host
flops in chains 16 and 17 ending on an AND with scan_en, and no chain ending
on a synchronizer's first stage.

First run
---------

The first run missed by far. The update bus to u_slice3 crossed 230 um of
partitions on one repaired net, and the scan inputs, which now have 400 ps
outside in functional mode, climbed from the south edge to heads spread
across the whole band.

::

    u_slice3/upd_data[70] (lpm_slice)     597.3  689.4  -92.0 (VIOLATED)
    u_response_fifo.g_entry[5].entry_value[9]$_DFF_P_/SI  649.7 1064.4 -414.7 (VIOLATED)
    u_command_fifo.head_entry[41]$_DFFE_PP_/D  226.1  271.7  -45.7 (VIOLATED)

Fixes
-----

Every update and reset bit now leaves the band through one repeater in each
channel, straight above the partition pins, and the south scan inputs and
lookup_rst_n climb the channels the same way. These 652 repeaters and the
nets between them are placed and fixed at the floorplan, as the plan's
section Floorplan asks for the hop to u_slice3. The scan ports moved under
u_slice3's scan outputs, near the band's lookup logic, and the band's logic
is placed at a density of 0.8, so that the 250 ps FIFO reads stay short. The
FIFO storage bound now names the read registers as its end, which the early
sign-off run matches, where the former form through the storage outputs
matched no path.

.. list-table::
   :header-rows: 1

   * - Run
     - lookup_clk
     - host_clk
     - Crossings
     - u_slice3 upd_* (design review, finding R8)
   * - First run
     - -414.7 ps
     - -335.9 ps
     - -45.7 ps
     - -92.0 ps
   * - Channel repeaters
     - -53.7 ps
     - 145.3 ps
     - -42.7 ps
     - 37.6 ps
   * - Scan ports moved, density 0.8
     - 33.4 ps
     - 179.6 ps
     - 20.1 ps
     - 127.3 ps
   * - Final, BUFx12f repeaters
     - 55.3 ps
     - 198.3 ps
     - 18.0 ps
     - 290.0 ps

The band-to-partition paths of the final placement, at the slow corner with
ideal clocks:

::

    u_slice0 upd_* slack_ps 414.1 from upd_data[105]$_DFFE_PP_/QN to u_slice0/upd_data[105]
    u_slice0 rst_n slack_ps 380.5 from lookup_rst_band_n$_DFF_P_/QN to u_slice0/rst_n
    u_slice3 upd_* slack_ps 290.0 from upd_data[116]$_DFFE_PP_/QN to u_slice3/upd_data[116]
    u_slice3 rst_n slack_ps 253.1 from lookup_rst_band_n$_DFF_P_/QN to u_slice3/rst_n

The floorplan check passes on the placed DEF, with every one of 5,212
registers and clock gates in the band and the channels holding repeaters,
clock buffers and taps only. The scan shift simulation of the project's own
checks passes on all 18 chains through the four partitions.

Not checked: the early sign-off run fails on one item, the functional input
delay of scan_in, for which the sign-off configuration of either level has
no port budget yet.

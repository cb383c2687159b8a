Release 1.0
===========

Release 1.0 is the layout of commit aeec3d2, built and signed off by the
closure run of ``make signoff`` (runs/signoff_runs.rst). The release runs
of the sign-off command read the same databases in the same clean clone,
the slice first, from 22:02 to 23:18:

.. code-block:: text

   signoff run signoff/lpm_slice.toml --release
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/lpm_top.toml --release
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open in either run, and both repeat the closure run's figures.
``make handoff`` then ran in the same build folder. It wrote the top's
views, made the macro table again (byte for byte the table in
doc/macro_table.rst), collected both levels and read them back:

.. code-block:: text

   view_check: PASS manifest lpm_slice: 19 files match build/handoff/lpm_slice/manifest.sha256
   view_check: PASS manifest lpm_top: 20 files match build/handoff/lpm_top/manifest.sha256
   view_check: PASS keep-out in the abstract: no shape on M1 M2 M3 M4 M5 in the keep-out
   view_check: PASS pin edges: 264 west, 144 east, 200 north, 39 south pins
   view_check: PASS partition views: 4 views byte-equal to those of signoff/lpm_top.toml and to the sums in build/signoff/lpm_top/report.json
   view_check: PASS untracked views: none of 39 files is tracked, but for 4 copies of tracked constraints
   7 passed, 0 failed

The three SPEF files of a level are equal, because one set of extraction
rules serves every corner. The manifests of that run follow.

lpm_slice
---------

.. code-block:: text

   363f2dcb2ae18acf7416bcb1277c24fc8d1146d59590ec021d544c73ca9316c4  lpm_slice.odb
   ddb2d4f22432c0cf9f1c6eaf35c4eb6c12fbca5f0c45363b9ffb28f19668c504  lpm_slice.gds
   062aeced068932be0a6687335143651174a010fba5730e6b1bdfb364ec5d5940  lpm_slice.lef
   ea82554d597b3eaff4cb59fa0475b58ace565a3c8862101ab17917e3414f0505  lpm_slice_slow.lib
   3abd7449fae887caef210814f06cbd572735e541d642567f9f30007ab8216ce9  lpm_slice_typical.lib
   ac79b321020fca40b353df3fd4648565a78e7b4a8c87008b134c27a481f2c782  lpm_slice_fast.lib
   25ab5138126274e44517f1827929cfae64d8b08870f2a9c89a7d66852aa7d9a9  lpm_slice.v
   97527919124c3e6a9cfee687571355e55df6f42f6a49f4a14339a0bd1fed394e  lpm_slice_slow.spef
   97527919124c3e6a9cfee687571355e55df6f42f6a49f4a14339a0bd1fed394e  lpm_slice_typical.spef
   97527919124c3e6a9cfee687571355e55df6f42f6a49f4a14339a0bd1fed394e  lpm_slice_fast.spef
   6214d9cd76e343a595c4d28e06be34dacebd92034abba3fe329354b7b1b6126e  lpm_slice_func.sdc
   3e9e64f3577d0b135967194bb0fdeeba89a35d77b43ee8a588873d236e2e35d2  lpm_slice_shift.sdc
   faad4d672a4050e551e0201aa3d3b6937e61a1e0cff6cbbd72847283f9cd7ba9  memories/memories.json
   c747945d73a591229bc5f0a60a984644dc1d276fb5a6da225230de227a15ffdb  memories/allowed.list
   ddc056cce633ad1541fa4aba69a79dfaa98ef80a90a8912330fd32052d9982e6  memories/macros.list
   ed23208af79cf4779870645cd5db44dcbd29c7030135b9ec0b0887f4b3fa0ce5  memories/lef.list
   740a7b4845ef29d17f85606676d90c6a026e39a473f51a2576f45f0d9a5bd57b  memories/lib.list
   36e55e85c76af6f94e5c4e2afdc60efe14b1a606031d8444cc32c5d5acea0694  memories/verilog.list
   21b86d174915a130b5b856104c3104af81c464c7d70ba98ddbcc2aed8da03fd5  memories/memories.tcl

lpm_top
-------

.. code-block:: text

   e3838a3eb59e3a56dd4ca6ad40550367afceca5f382e631167d4d748cfcb8004  lpm_top.odb
   f3d5fee260ae643bf7bec7719bd2f795af26c6315ddf2b7d7201c2ad8bd4b5d8  lpm_top.gds
   2b1efb45c8aed93e37eebeea6b389da3975a6ec7f2d66a31ba379ccaefb27d5a  lpm_top.lef
   dd59eb0cb7b680f0ddd4a9ef7e6cb6e0ddafc0481578fb41c8946ee8467766d2  lpm_top_slow.lib
   aa9df42ce863c84765c256bb7165a0093a31559781dd4fe44af4724ea5858023  lpm_top_typical.lib
   d268e1563a7cc0781aeebf3b291b5f7907b8d7c290ec1099ea4ae41c145a87b6  lpm_top_fast.lib
   65907e99d4cc9329c4129a0ff90e0aeedfffbf53273adf622d93f1146412ef9b  lpm_top.v
   f916eadbfbe7aa01d2ad0e4ccf4e2096b565125473b55bcb016a9f2322ed95eb  lpm_top_slow.spef
   f916eadbfbe7aa01d2ad0e4ccf4e2096b565125473b55bcb016a9f2322ed95eb  lpm_top_typical.spef
   f916eadbfbe7aa01d2ad0e4ccf4e2096b565125473b55bcb016a9f2322ed95eb  lpm_top_fast.spef
   44f5dd415164f4346ed03752d97d0f62be71779330af09afd369cb5b9c413015  lpm_top_func.sdc
   c4b7d5484cba445b10ad5f591f8f568949f556eb122735710b9cb978e94e0346  lpm_top_shift.sdc
   faad4d672a4050e551e0201aa3d3b6937e61a1e0cff6cbbd72847283f9cd7ba9  memories/memories.json
   c747945d73a591229bc5f0a60a984644dc1d276fb5a6da225230de227a15ffdb  memories/allowed.list
   ddc056cce633ad1541fa4aba69a79dfaa98ef80a90a8912330fd32052d9982e6  memories/macros.list
   ed23208af79cf4779870645cd5db44dcbd29c7030135b9ec0b0887f4b3fa0ce5  memories/lef.list
   740a7b4845ef29d17f85606676d90c6a026e39a473f51a2576f45f0d9a5bd57b  memories/lib.list
   36e55e85c76af6f94e5c4e2afdc60efe14b1a606031d8444cc32c5d5acea0694  memories/verilog.list
   21b86d174915a130b5b856104c3104af81c464c7d70ba98ddbcc2aed8da03fd5  memories/memories.tcl
   4692d71b2de39eff10eb9e163edfcbc225c95ccb0efbb755201953b4ea46af0f  macro_table.rst

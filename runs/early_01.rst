early-01: early sign-off of the placed slice
============================================

``signoff run signoff/hcb_slice.toml --early`` on the placed DEF of slice-01
took 3 min 43 s::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
          note: only taps were judged, by the rows and by the 45294 of 45294 cells that lie on one
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  12 of 12 items passed
  FAIL  sdc          7 of 11 items passed
          fail input_delay/func: marker_valid, prior_data[0], prior_data[100] and 529 more:
               no [[timing.port]] gives input_ns
          fail output_delay/func: commit_valid, credit_return[0], ... and 147 more:
               no [[timing.port]] gives output_ns
          fail driver/func: clk, marker_valid, prior_data[0] and 530 more: ... no [[timing.port]] gives its driver
          fail load/func: commit_valid, credit_return[0], ... no [[timing.port]] gives load_ff
          note: [[timing.clock]] shift matches no mode

The layout's part, the tap rule, passes. A second run on the placed DEF of
slice-05 (9249a0c) gave the same verdict, with the taps judged on all 43,142
cells and the same four ``sdc`` failures. The four failures come from the
slice's sign-off configuration, which gives no port budgets, drivers or
loads and no mode ``shift``, and not from the layout.

The same run on the placed DEF of top-03 (stand-in netlist) could not read
the layout at all::

  ERROR placement    0 of 1 items passed, 1 s
          error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
          referenced (hcb_slice) for instance (gen_slice\[0\].g_sw.u_slice_sw)

The top's sign-off configuration has no ``[[macro]]`` for ``hcb_slice``, so
no LEF reaches it. The slice views that the layout writes are
``build/hcb_slice/views/hcb_slice.lef``, ``hcb_slice_slow.lib`` and
``hcb_slice_fast.lib``. Nothing of the top was judged.

check-05: write latency table
=============================

``scripts/latency_table.tcl`` (``make latency-table``) reads the
``BANK_WRITE_LATENCY`` lines that the testbench's run ``+test=latency``
prints, one for each of the 64 banks, and writes the table into
``doc/write_latency.rst`` with the commit of the RTL and testbench that the
log belongs to. It fails when the log is missing, when a bank appears twice
and when a bank is missing.

The run of ``make bench`` on commit 8bdcc5a gave 10 cycles at every bank, so
the committed table shows 10 cycles for all 64 banks, against the limit of
11. The same run missed the early-decode limit on multi-beat codeblocks, which
the pending list already holds. The table does not judge the latencies
itself, because the sign-off command's goals already hold the highest write
latency and the spread.

Two bad logs were tried. With the lines of bank 5 of every slice and of
bank 7 of ``u_slice_ne`` removed, the generator failed and left the page
unchanged::

  FAIL  latency table: 59 banks in the log, missing: sw/5 nw/5 ne/5 ne/7 se/5

With no log at the given path it failed with ``no log at``.

r07: sign-off's netlist checks on the placed design
===================================================

The placed database of r05 (commit bdf7b43) stands in for the final netlist
with ``-D stage=3_place``, so that the checks which need only a netlist can run
before routing. Each ran on its own with ``--only`` and its own output folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - size
     - pass, 43,541 synthesized cells
     - 22 s
   * - structure
     - pass, 6 of 6 items
     - 23 s
   * - crossings
     - pass, 14 of 14 items in func and bist (shift is not searched)
     - 33 s
   * - gatesim
     - pass, the eleven bench runs on the synthesized and the placed
       netlist from three random starts and from all ones
     - 114 s
   * - equiv
     - pass, placed against synthesized netlist with scan_en held at 0
     - 31 s
   * - rtl
     - fail, 2,557 of 6,231 registers and 59 of 1,914 macro inputs differ
     - 449 s

The rtl check's differences sit mostly in the lanes, which run behind the
search's clock gate, in the search's broadcast pipeline, the ADC FIFO's
storage and the NCO's product registers::

    fail registers: 2557 of 6231 registers' next states differ from the RTL:
      u_core.u_ring.search_pipe[0], u_core.u_search.bc_bin_i[0][0], ...
    fail macros: 59 of 1914 macro inputs differ from the RTL:
      u_core.u_sums.u_macro/A_ADDR[0], ...

The same netlist passes every bench run in gatesim, and the synthesized netlist
equals the placed one, so the difference lies between the RTL as the check
reads it and the synthesized netlist. The cause is not found yet; it stands in
``signoff/pending``.

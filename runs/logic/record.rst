Logic checks before the final database
======================================

The logic and gate-level checks of ``signoff run`` were first run on the
global-routed database of the first full pass (Routing), through a
scratch copy of the configuration whose ``files.odb`` names that database.
They judge the netlist, so the results carry over to the final database
except where the RTL changed since.

Structure and crossings
-----------------------

``--only structure,crossings`` listed 102 constant outputs, 350 unread inputs
and 289 paths between ``core_clk`` and ``ctrl_clk``. Every constant output
and unread input is one that the interface defines (reserved completion
fields, 64-byte aligned burst addresses, at most 64 beats, 8 slots, unused
submission Dwords, word-aligned register addresses, register fields in byte
0), and each group now has an ``[[allow]]`` entry naming the interface
section. The clocks come from one divider with aligned edges, so they are
declared related. The rerun passed both checks:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 28 s
           note: constant outputs that are listed: 102
           note: unread inputs that are listed: 350
   PASS  crossings    3 of 3 items passed, 54 s
           note: declared related, and left to timing where the SDC times them together: core_clk, ctrl_clk

Gate-level runs
---------------

``--only gatesim -j 2`` on the same database: every run of the bench passes
on the synthesized and the global-routed netlist, from three random starts
and from all ones (``PASS gatesim 20 of 20 items passed, 1872 s``).

Netlist against RTL
-------------------

``--only size,equiv,rtl -j 3``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 34 s
   FAIL  rtl          5 of 6 items passed, 343 s
           fail registers: 15 of 15683 registers' next states differ from the RTL: u_fetch.kept_bad[0], u_fetch.kept_bad[1], u_fetch.kept_bad[2], u_fetch.kept_bad[3], u_fetch.kept_bad[4] and 10 more

The 15 registers are the range fetch's error flags ``kept_bad[0:7]``,
``out_bad[0:3]`` and ``prev_bad``, and the walker's entry-skid slice that
takes ``out_bad``. ``kept_bad`` and ``out_bad`` were one-bit unpacked arrays
written element by element from a process in each generate block. Synthesis
reads unpacked arrays as flops (``--no-implicit-memories``), while the
sign-off reads the RTL with memory inference, so the two readings of those
arrays differed; the data slices beside them, which are registers of their
generate blocks joined by continuous assignments, matched. The netlist and
the RTL both passed the bench, so the difference was in the reading of the
RTL, not in behaviour at the ports in those runs.

The RTL change gives each flag the form of the data slices: a register of
its generate block, assigned to the array element. The bench gives the same
figures (871, 874, 1000, 6), and ``--only rtl`` on the resynthesized netlist
passes:

.. code-block:: text

   note: not a full proof: 12 of 49113 compare points rest on 20000 random cycles (u_csr.creq_addr[4], u_csr.creq_addr[5], u_seg_alloc.group_count[0][1] and 9 more)

Every layout stage after synthesis was run again on the changed RTL.

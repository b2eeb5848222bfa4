Jocote-NCE release 1.0
======================

Release 1.0 of Jocote-NCE, the NVMe Copy and Dataset Management
(deallocate) offload engine of the DPU's storage-emulation tile: one flat
ASAP7 block at 1.0 GHz, die 265.734 x 189.810 um, 20 SRAM macros, two clock
domains (``core_clk`` 1.0 GHz, ``ctrl_clk`` 500 MHz), handed to chip
integration as a hard block for each of the tile's four instances.

The run
-------

@RUN@

::

@VERDICT@

The figures of the README's table come from this run and from the project
checks that ``make signoff`` runs ahead of it (clock reports, floorplan,
area, hold buffers, Vt mix, scan shift, reset).

Views
-----

``make handoff`` builds every view from the final database into
``build/jocote_nce/handoff/``; doc/integration.rst says how each is made.
The small views are committed under ``handoff/``, and sign-off's
``rebuilt`` check holds them equal to the ones just built. The large ones are
not committed; their sizes and SHA-256 sums below are those of the release
run. A rebuild on another machine or thread count may differ in the
router's choices and so in these sums; the committed small views are the
reference.

@VIEWS@

Known limitations
-----------------

@LIMITS@

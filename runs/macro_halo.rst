Macro placer and the SRAM keep-out
==================================

The first floorplan runs were made while the window, lock table and stripe
queue were still empty, so most of the datapath was optimized away and the
core came out at 174 x 87 um. The macro step stopped although every SRAM had
already been placed by ``floorplan.py``:

::

    [INFO MPL-0062] Found fixed macro u_syndrome.u_buf0_p.u_mem.
    [ERROR MPL-0006] Found macro that does not fit in the core.
              |   Macro + Halos   |   Core
       Width  |             36.72 |   174.20
       Height  |            104.00 |    86.94

ORFS runs ``rtl_macro_placer`` even when no macro is left to place, and the
placer checks each fixed macro against the core with the platform's halo of
10 um on every side. That halo is not the keep-out of this floorplan.

We set ``MACRO_PLACE_HALO`` to the row keep-out (1.08 um), which is the halo
that tapcell and the SRAM power grid use as well. The placer then accepts the
fixed macros and moves none of them.

.. list-table::
   :header-rows: 1

   * - setting
     - before
     - after
   * - ``MACRO_PLACE_HALO``
     - 10 10 (platform)
     - 1.08 1.08
   * - macro step
     - MPL-0006
     - passes, all four SRAMs kept where ``floorplan.py`` put them

The partial design is not a size figure. Its only use was to exercise the
flow steps.

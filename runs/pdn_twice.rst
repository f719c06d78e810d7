Power grid step that did not end
================================

The power grid step of the same partial design ran for 30 minutes at 27 GB
and was stopped by hand. Its log had printed the core grid twice:

::

    [INFO PDN-0001] Inserting grid: core
    [INFO PDN-0001] Inserting grid: sram - u_syndrome.u_buf0_p.u_mem
    ...
    [INFO PDN-0001] Inserting grid: sram - u_syndrome.u_buf1_q.u_mem
    [INFO PDN-0001] Inserting grid: core

``flow/pdn.tcl`` ended with ``pdngen``, and the ORFS step calls ``pdngen``
again after sourcing ``PDN_TCL``. The second pass builds a new grid over the
straps and vias of the first. Run alone on the tapcell database, the same grid
definition finished in under a second and ``check_power_grid`` found both nets
in one piece.

We removed the call from ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - peak memory
   * - with ``pdngen`` in ``PDN_TCL``
     - stopped after 30 min
     - 27 GB
   * - without
     - 13 s for the step
     - 0.8 GB

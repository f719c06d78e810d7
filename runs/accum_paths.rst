Accumulate paths
================

The path group ``accum_loop`` now holds every path into an accumulator entry
register (commit ab2bef2). Before, it held only the entries' own loop, whose
worst path was a two-gate update of one entry in place (+716.7 ps). The
figures come from ``make accum-paths`` on the final layout with the
parasitics of the run's sign-off.

Run r13
-------

.. list-table::
   :header-rows: 1

   * - paths into the entries
     - setup at SS (ps)
     - setup startpoint
     - hold at FF (ps)
     - hold startpoint
   * - from lane group 0
     - +429.3
     - ``u_lanes0.product_hit[8]``
     - +18.7
     - ``u_lanes0.product[158]`` (scan input)
   * - from lane group 1
     - +402.4
     - ``u_lanes1.product_hit[6]``
     - +19.4
     - ``u_lanes1.product[183]`` (scan input)
   * - from the accumulator (request, drain, the entries)
     - +378.8
     - ``u_accum.request_entry[4]``
     - +12.6
     - ``u_accum.g_entry[8].value[21]`` (scan input)
   * - every path
     - +208.0
     - ``u_lock.notify_ready[0]`` (the registered core reset)
     - +3.5
     - ``scan_in[27]``, behind the port buffer that the ECO made RVT

Run r2
------

r2's sign-off ran before the change, so its own ``accum_loop`` figure is the
old group's; these figures were read since with today's constraints.

.. list-table::
   :header-rows: 1

   * - paths into the entries
     - setup at SS (ps)
     - setup startpoint
     - hold at FF (ps)
     - hold startpoint
   * - from lane group 0
     - +446.8
     - ``u_lanes0.product_hit[1]``
     - +19.4
     - ``u_lanes0.product[23]`` (scan input)
   * - from lane group 1
     - +434.4
     - ``u_lanes1.product_hit[1]``
     - +19.1
     - ``u_lanes1.product[183]`` (scan input)
   * - from the accumulator (request, drain, the entries)
     - +389.1
     - ``u_accum.request_entry[0]``
     - +16.8
     - ``u_accum.g_entry[0].value[35]`` (scan input)
   * - every path
     - +262.3
     - ``u_lock.notify_ready[0]`` (the registered core reset)
     - +14.8
     - ``scan_in[27]``

The worst setup path of the group is the synchronous clear from the
registered core reset, which reaches all 2,304 entry bits. The lane
products arrive with more than 430 ps to spare, because the lanes register
their products and the entries only add them in with an XOR and the write
select. The worst hold paths are all scan shift paths into the entries. The
worst hold on an entry's data input is not in this table. The excerpts of
each path are in ``build/scrb/reports/accum_paths.rpt`` after
``make accum-paths``.

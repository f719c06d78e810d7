Fetch order rate (run o1)
=========================

The interface specification's Throughput section gives two tables of cycles
a stripe: one for fetch orders in which each port carries its own granule,
and a bound for orders in which both ports draw on both open granules. Run
o1 measures both kinds of order on the frozen RTL (4bc9626), together with
two orders that break a fetch rule.

Run o1 is ``make orders-rate`` in a clean clone of commit b0d6a35 with 8 jobs.
It took 15 min 42 s for 5,900 bench runs at WINDOW_DEPTH 9, the design's,
and at 12, the top of the plan's range. Every run ended with ``BENCH PASS``,
so every status record and correction beat matched the bench's reference,
including those of the orders that break a rule.

Method
------

``runs/fetch_orders_rate.py`` builds a copy of the bench with
``runs/fetch_orders_rate.patch`` applied. The patch adds the run
``+test=rate`` and options to the bench's fetch model. The locked bench
itself is not changed. A rate run queues sixteen stripes of one size and
order, the first eight before the block is enabled. Egress is always ready,
and no port idles while a beat is free to send. The figure is the mean
interval between status records over requests 2 to 14.

The fetch model opens granules in stripe order, at most two at once, and by
default opens a granule only after every beat of the granule opened two
before it has been sent. The orders are these:

* own granules: member-major, staggered member-major and beat-major
* shared granules: offset by offset and random within a granule, each port
  taking the oldest open granule, either one at random or the newest, with
  a granule opened when a port runs dry or whenever fewer than two are open;
  and two granules member-major, opened in pairs or in turn
* N = 4 to 7 with 20 seeds each and N = 16 with 5 seeds, with and without a
  correction strip, at both depths

The two orders that break a rule are these:

* overtaken: the newest granule first, and a granule opened whenever fewer
  than two are open, without the rule on the granule opened two before
  (``+overtake``)
* early: the first granule of the stripe after next opened as soon as the
  stripe two before it has been sent, before the next stripe's granules have
  all opened (``+early``)

Orders within the fetch rules
-----------------------------

The largest sustained figure of each group, in cycles a stripe. The limit
column is the table's figure plus the 20 cycles a stripe that the section
allows at the stripe boundaries.

.. list-table::
   :header-rows: 1

   * - N
     - correction
     - first table + 20
     - own granules
     - second table (first from N = 7) + 20
     - shared granules
   * - 4
     - no
     - 533
     - 523
     - 548
     - 541
   * - 4
     - yes
     - 661
     - 653
     - 804
     - 799
   * - 5
     - no
     - 660
     - 640
     - 660
     - 656
   * - 5
     - yes
     - 725
     - 717
     - 808
     - 803
   * - 6
     - no
     - 788
     - 768
     - 788
     - 784
   * - 6
     - yes
     - 789
     - 781
     - 812
     - 803
   * - 7
     - no
     - 916
     - 896
     - 916
     - 912
   * - 7
     - yes
     - 916
     - 896
     - 916
     - 912
   * - 16
     - no
     - 2,068
     - 2,048
     - 2,068
     - 2,064
   * - 16
     - yes
     - 2,068
     - 2,048
     - 2,068
     - 2,064

Each group of own granules has 120 runs, and each group of shared granules
560 (140 at N = 16). The largest shared figures come from the random order
with either granule and eager opening (N = 4 to 6 with a strip, and N = 4
without), and from the pairs order at depth 9 (N = 5 to 7 without a strip
and N = 16), which costs 16 cycles a stripe there and none at depth 12.
Every figure lies within its limit, with 4 cycles to spare in the tightest
groups (N = 5, 6 and 7 without a strip). Without the boundary allowance,
the shared orders exceed the bound at N = 4 and wherever a strip is sent
up to N = 6 (541 against 528, 799 against 784), and at depth 9 the pairs
order exceeds the first table from N = 5 to 16.

The second table's earlier figures (533 and 749 at N = 4, 640 and 774 at
N = 5, 768 and 795 at N = 6) were the largest of a small sample, and these
orders exceed all six. The table now
gives the bound that the section derives, the larger of the first table's
figure and 512 + 4N cycles (768 + 4N with a correction strip).

Orders that break a rule
------------------------

Largest sustained figure, no correction strip, 12 runs of each order and
size (both depths, both shared orders, three seeds):

.. list-table::
   :header-rows: 1

   * - N
     - first table
     - overtaken
     - early
   * - 4
     - 513
     - 786
     - 1,035
   * - 7
     - 896
     - 1,162
     - 1,413
   * - 8
     - 1,024
     - 1,290
     - 1,539
   * - 12
     - 1,536
     - 1,802
     - 2,043
   * - 16
     - 2,048
     - 2,314
     - 2,547

Overtaken, N = 16, depth 9, seed 1. Granule 0 of request 0 stays open while
the other 63 granules of request 0 and all of request 1 pass it. Request 0's
fill then ends after request 1's, request 2 waits for pair 0 until request
0's record, and the stripes complete in pairs every 4,627 cycles:

::

    [2175] request 0: first beat
    [4192] request 1: first beat
    [6239] request 1: last beat
    [6270] request 0: last beat
    [6271] request 2: first beat
    [6801] record ... for request 0 spec 0, expected verdict 0
    [8819] request 3: first beat
    [10897] request 2: last beat
    [11428] record ... for request 2 spec 2, expected verdict 0
    RATE mean 2313 worst 4105

Early, N = 16, depth 9, seed 1. Request 2's first granule opens 32 cycles
after request 1 begins, and with either granule taken at random both ports
soon hold a beat of request 2 that waits for pair 0 until request 0's
record. Request 1's fill takes 2,579 cycles:

::

    [4222] request 0: last beat
    [4223] request 1: first beat
    [4255] request 2: first beat
    [4754] record ... for request 0 spec 0, expected verdict 0
    [6802] request 1: last beat
    RATE mean 2547 worst 2548

The stripe-order rule alone does not hold the figures. The overtaken order
keeps it and still takes 2,314 cycles a 16-member stripe, so the fetch
rules also require a granule to wait until every beat of the granule opened
two before it has been sent.

Not covered
-----------

* The figures are measurements of the bench's fetch model, not a proof of
  the bound. Other orders within the rules may come closer to it.
* In the overtaken order at N = 16 the first and last beats of the held
  granule lie about 4,100 cycles apart (request 0 above, 2175 to 6270),
  close to the reset ENTRY_TIMEOUT of 4,096 cycles. At a smaller setting
  such an order can end a stripe with a timeout, so the records stayed
  correct only at the settings run.
* Ports that idle, egress backpressure, mixed stripe sizes and a mix of
  orders were not run, and each run has sixteen stripes.
* WINDOW_DEPTH 12 is not the design's depth. It was run because the plan
  allows 8 to 12.

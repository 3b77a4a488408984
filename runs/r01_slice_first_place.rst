r01: first placement of the slice
=================================

The slice ran from synthesis to detailed placement at full size, with the
clock at 1.0 ns, on the first complete slice RTL. It missed setup by far.

::

   mode func, corner SS, placement parasitics, ideal clocks
   worst setup slack -481.9 ps
   total negative setup slack -630.0 ns (4,047 endpoints)
   worst hold slack 16.4 ps

The worst paths were logic depth, not wire: 28 to 34 stages from a bank
unit's link register into the retirement counter and the insertion queue's
dependency bits, and from the query input register into a bank unit's
context. Most failing endpoints lay in the bank units (1,988) and the
insertion queue (1,350). The bank read path itself had +272 ps.

The slice RTL was revised before run r03, which has the same flow and
settings. The paths above do not appear in r03's report. Its worst paths
run from the insertion queue's dispatch choice into the queue's waiting bits
and the bank address registers, about 20 stages.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r03
   * - cells after synthesis
     - 48,093
     - 36,205
   * - flip-flops
     - 8,050
     - 7,133
   * - worst setup slack
     - -482 ps
     - -25 ps
   * - total negative slack
     - -630 ns
     - -0.70 ns

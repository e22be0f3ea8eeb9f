Rebuffer chains after timing repair
===================================

The placement of commit 00797d9 (LANES = 5, clock gates in the datapath) missed setup at the slow
corner by 0.61 ns. Its worst path ran from the estimator's state register to an adder operand
through 35 buffers in a row, each about 0.11 ns, all named ``rebuffer*``::

   0.329    5.280 ^ _169153_/Y (sg13g2_xnor2_1)
   0.200    5.480 ^ rebuffer7444/X (sg13g2_buf_1)
   0.112    5.593 ^ rebuffer7443/X (sg13g2_buf_1)
   ...
   0.120    9.276 ^ rebuffer7410/X (sg13g2_buf_1)
   0.098    9.374 v _175615_/Y (sg13g2_a22oi_1)

``repair_timing`` had strung these on a side path and then stopped on it. The chain alone was about
4 ns of the path. The placement stage now finds every rebuffer cell that drives or is driven by
another one, removes them with ``remove_buffers`` and repairs once more before the second detailed
placement. The run removed 221 such cells.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - repair_timing once
     - -0.61
     - -5.09
     - -0.63
   * - chains removed, repair_timing again
     - -0.00
     - -0.01
     - -0.63

Timing is at the slow corner with 5% derates and the specification's uncertainties, ideal clocks and
placement parasitics. The worst path is now inside the predictor's first rotator (-0.003 ns). Hold is
not repaired before the clock tree; its worst miss is the hold time of the coefficient SRAMs' data
inputs.

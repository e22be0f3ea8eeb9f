Netlist checks on the placed database
=====================================

The sign-off command's crossings, structure, equiv and rtl checks were run on the placed database of
commit 25b7716 (a copy of the configuration with files.odb pointing at it, four threads, 4 min 31 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass: no latch, loop, constant output, unread input, undriven net or multiple driver
   * - equiv
     - pass: 33 of 33 outputs, 9,908 of 9,908 registers, 1,760 of 1,760 macro inputs
   * - crossings
     - 7 of 8 items: the core reset synchronizer failed
   * - rtl
     - 484 of 10,034 registers differ or have no partner

Crossings reported::

   stage 1 of 2 (u_core.u_reset_core.stage1) must feed one flip-flop of its own clock and nothing else,
   and feeds u_core.u_capture_ram0.memory_enable, u_core.u_capture_ram0.read_enable,
   u_core.u_capture_ram0.write_enable and 22 more

The synchronizer's first stage cleared the SRAM enables one edge before the rest of the core. The
enables are ordinary pin registers without a combinational path to the SRAM, so they now clear with
the other pin registers from the synchronizer's output, and no pin changes between edges.

The rtl differences all traced to registers without reset whose input is a constant 1: bit 19 of
each rotator's first d sum (a carry-save compressor sets it for every input, shown by a SAT run on the
predictor), and bit 7 of the estimator and coefficient-update SRAM addresses and of the coefficient
bank base. Synthesis replaces such a register by the constant, while the RTL register starts at any
value, so the next state of everything behind it differed (the 480 unmatched registers were the d
halves of the predictor's products). Those bits are no longer stored (commit c952505). A first form of
the coefficient-update change kept only five address bits, missing that the candidate words at 0xa0
are read too; the workload, capture and estimator runs caught it (gate outputs off the model) and the
address now keeps six bits.

The retimed-register list written for that run names registers that the change removes, so it is
checked again on the new placement.

Gated netlist of release 1.2
----------------------------

The clock-gated RTL (commit ``9eea44a``) was synthesized and placed by ``make place`` at commit
``abaaf80`` (72,319 logic cells, 1,062,748 um2). The sign-off command's structure, crossings, equiv,
rtl and gatesim checks then ran on that placed database (``signoff run signoff/foggia.toml --only
equiv,rtl,structure,crossings,gatesim -D layout=DIR -j 4``, with DIR/6_final.odb linking the placed
database), beside two layout runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass, 6 of 6 items, 53 s
   * - crossings
     - pass, 8 of 8 items, 90 s (the reset crossing is listed with a reason and not verified, as before)
   * - equiv
     - pass, 6 of 6 items, 132 s, compared with ``scan_en`` and ``test_mode`` at 0
   * - gatesim
     - pass, 24 of 24 items: the twelve bench runs on the synthesized and on the placed netlist, 1,858 s
   * - rtl
     - pass, 7 of 7 items, 2,061 s, compared with ``scan_en`` and ``test_mode`` at 0; 24 of 31,748
       compare points (the coefficient update's ``product[16]`` to ``product[18]`` and 21 more) rest on
       20,000 random cycles and not on a proof, as the command reports

The ``[[retimed]]`` list of the sign-off configuration was not changed, and both checks that read it
(equiv, rtl) passed with it; their detailed logs were not read.

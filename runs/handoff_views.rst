Hand-off views
==============

The hand-off of foggia is one folder, ``$(BUILD)/handoff``, made by ``make views`` from the final
stage's database and files. Every view in it is read back once by a tool that uses it, with
``make views-check`` (scripts/views_check.sh). Both targets are in views.mk.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made by
     - Read back by
   * - foggia.gds
     - layout with seal ring and fill, copy of 6_final.gds
     - flow/gds.tcl and flow/gds.py (gds)
     - KLayout
   * - foggia.lef
     - abstract of the chip, copy of 6_final.lef
     - flow/final.tcl (final)
     - OpenROAD
   * - foggia.v, foggia_pg.v
     - final netlist without and with supply pins
     - flow/final.tcl (final)
     - OpenSTA, OpenROAD
   * - foggia_slow.lib, foggia_typ.lib, foggia_fast.lib
     - timing model of the chip at each corner, in functional mode
     - flow/views.tcl, ``CORNER=slow``, ``typ``, ``fast``
     - OpenSTA
   * - foggia_slow.spef, foggia_typ.spef, foggia_fast.spef
     - extracted parasitics
     - flow/views.tcl, same sessions
     - OpenSTA, OpenROAD
   * - foggia_func.sdc, foggia_shift.sdc
     - constraints of each mode, written by write_sdc after the mode is read
     - flow/views.tcl, ``MODE=func``, ``shift``
     - OpenSTA
   * - MANIFEST.tsv
     - file, stage, generator and sha256 of each view, with the database and commit in its header
     - views.mk
     - scripts/views_check.sh

Each corner is a session of its own, because a session with several corners gives the fast model
the slow corner's clock-to-output. The session reads the corner's Liberty files and the functional
constraints, sets the cut resistances of sign-off (Cont 22.0, Via1 to Via4 20.0, TopVia1 4.0 and
TopVia2 2.2 ohm), extracts with the kit's IHP_rcx_patterns.rules, writes the SPEF, reads it back and
writes the model. Recovery, removal and clock-gating checks are enabled in the model sessions and in
every timing of the read-back, as in sign-off. These are timer settings, not constraints, so they
are not in the SDC files, and a user of the views must enable them too. The rules file holds a
single model, so in the run below the three SPEF files differed only in their date line. Since then
flow/views.tcl sets each file's capacitance unit to sign-off's scale (1.12 PF at slow, 1 PF at typical,
0.88 PF at fast); the read-back on full_11 below was made with it.

Run
---

The views were made from the routed layout of the first sign-off (build/foggia_r2, the database that
sign-off judged in "First sign-off of a routed layout"), copied to a build folder of its own, with
commit df35edc and uncommitted changes of other stages in the work tree. The database's sha256
begins af273a78. The final and GDS stages were not run again (``make -o`` on 6_final.odb and
6_final.gds).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make views`` into an empty folder
     - 182 s
   * - ``make views`` after a change of flow/views.tcl
     - 153 s
   * - one corner (read, extraction, SPEF, model)
     - 48 to 49 s, extraction about 31 s of it
   * - one mode (constraints)
     - 3 to 4 s
   * - ``make views-check``, in all
     - 206 s
   * - one timing pair (OpenROAD reference and OpenSTA read-back)
     - 40 to 59 s

Every session runs on 4 threads, and the targets were run one at a time, on a machine that other
jobs shared. The figures below are those of the second run.

Read-back
---------

``make views-check`` passed nine of nine checks::

   PASS manifest: 12 files, checksums match
   PASS lef: size 2526.000 2526.000 um, 60 pins, as the database (60 ports, die 2526.000 2526.000 um)
   PASS supply netlist: 184596 instances, 60 ports, supply pins 369704 on 4 nets as in the database
   PASS liberty: slow 60 pins, clock-to-output 6.4662 ns; typ 60 pins, clock-to-output 3.6483 ns;
        fast 60 pins, clock-to-output 2.2326 ns; arcs dropped at htx_clk mod_clk0 mod_clk1
   PASS timing func slow: setup -3.8859 ns (reference -3.8859), hold -0.1766 ns (reference -0.1766),
        56 port nets unannotated
   PASS timing func typ: setup 1.3215 ns (reference 1.3215), hold -0.0902 ns (reference -0.0902), ...
   PASS timing func fast: setup 4.1766 ns (reference 4.1766), hold -0.0763 ns (reference -0.0763), ...
   PASS timing shift slow: setup -0.3731 ns (reference -0.3731), hold -0.2041 ns (reference -0.2041), ...
   PASS gds: top cell foggia, 2526.000 x 2526.000 um, 57 layers, 281 cells, every port labelled
   views-check: 9 passed, 0 failed

The checks are these:

* Manifest. Every view is listed once, every listed file exists and matches its checksum, and the
  folder holds nothing else.
* Abstract. OpenROAD reads the tech LEF and foggia.lef. The macro must be a block of the die's size,
  with one pin for each port of the database, of the same direction and use.
* Supply netlist. OpenROAD links foggia_pg.v to the cell and macro LEF views. Every instance of the
  database must be there with its master, and every pin on a supply net must be on the same net
  (VDD, VSS, IOVDD or IOVSS) as in the database. The link reads no Liberty, because a cell with a
  Liberty view loses its supply pins in the link.
* Timing models. OpenSTA reads the three models. Each must hold the cell foggia with exactly the
  database's ports, carry its corner's nominal voltage and temperature, and the mean clock-to-output
  must fall from slow to typical to fast.
* Timing. For each of func at slow, typ and fast and shift at slow, a reference is timed in OpenROAD
  from the database, the kit's Liberty files, the flow's constraints (read_constraints) and the
  hand-off SPEF. The read-back times foggia.v in OpenSTA with the same Liberty files, the hand-off
  SDC and the same SPEF. The worst max and min slacks must agree within 2 ps, and the only drivers
  without parasitics must be the 56 nets between a port and its pad, which the bond pad joins
  without a routed wire.
* Layout. KLayout reads foggia.gds. It must have the single top cell foggia with the database's die
  as its extent, a label for every port, and the drawn layers of the stack, EdgeSeal and the fill
  datatype of Activ, GatPoly and every metal.

A tool that stops, a figure missing from a log, and any warning or error outside a short list all
fail the check. The list holds the black boxes that OpenSTA makes of the pad ring's corner, filler
and bond pad cells, the LEF masters without Liberty in the supply link, and the dropped arcs of the
forwarded clocks (below).

Slacks against sign-off
-----------------------

The worst slacks of the read-back against those of the sign-off run on the same database
(max is setup and recovery, min is hold and removal):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Sign-off max / min (ns)
     - Hand-off max / min (ns)
   * - func slow
     - -5.1303 / -0.1162
     - -3.8859 / -0.1766
   * - func typ
     - 1.3215 / -0.0902
     - 1.3215 / -0.0902
   * - func fast
     - 4.6749 / -0.0896
     - 4.1766 / -0.0763
   * - shift slow
     - -1.1750 / -0.2283
     - -0.3731 / -0.2041

At the typical corner the two agree to 0.1 ps. The hand-off SPEF is the same extraction as
sign-off's, line for line, but sign-off's SPEF header gives ``*C_UNIT 1.12 PF`` at slow and
``*C_UNIT 0.88 PF`` at fast, which scales every capacitance by those factors, and the hand-off's
gives ``*C_UNIT 1 PF`` at every corner. With the header of copies of the slow and fast SPEF changed
to those factors by hand, the same read-back gave sign-off's figures to 0.1 ps: -5.1303 / -0.1162 ns
for func slow, 4.6749 / -0.0896 ns for func fast and -1.1750 / -0.2283 ns for shift slow. The
hand-off keeps the extraction's own unit, since the factors are not part of the project's
documents. A user who times the views as sign-off does must apply them.

full_11
-------

The views of full_11 were made by ``make signoff`` in a checkout of ``b1de5e8`` (database sha256
b0d12455c374f202) and read back afterwards with ``make views-check`` in 206 s, beside a detailed
route of 12 threads. The SPEF files carry sign-off's capacitance unit at each corner, and the
read-back now gives sign-off's worst slacks::

   PASS manifest: 12 files, checksums match
   PASS lef: size 2526.000 2526.000 um, 60 pins, as the database (60 ports, die 2526.000 2526.000 um)
   PASS supply netlist: 186388 instances, 60 ports, supply pins 373288 on 4 nets as in the database
   PASS liberty: slow 60 pins, clock-to-output 6.6981 ns; typ 60 pins, clock-to-output 3.7022 ns; fast 60 pins, clock-to-output 2.2021 ns; arcs dropped at htx_clk mod_clk0 mod_clk1
   PASS timing func slow: setup -0.6982 ns (reference -0.6982), hold 0.0728 ns (reference 0.0728), 56 port nets unannotated
   PASS timing func typ: setup 3.3368 ns (reference 3.3368), hold 0.0540 ns (reference 0.0540), 56 port nets unannotated
   PASS timing func fast: setup 5.5647 ns (reference 5.5647), hold 0.0048 ns (reference 0.0048), 56 port nets unannotated
   PASS timing shift slow: setup 5.4073 ns (reference 5.4073), hold 0.0728 ns (reference 0.0728), 56 port nets unannotated
   PASS gds: top cell foggia, 2526.000 x 2526.000 um, 57 layers, 281 cells, every port labelled
   views-check: 9 passed, 0 failed

Sign-off gave -0.69817 ns setup at slow and 0.004827 ns hold at fast on the same database
(runs/full11_signoff.rst). The bad-input case below was not run again on these views.

full_17
-------

The views of full_17, the layout of release 1.2, were made by ``make signoff`` from a clean checkout
of ``a2169b2`` (the manifest's header gives ``a2169b2`` and the database sha256 804cebff18c51fe4).
``make views-check`` read them back in a checkout of ``8c5ba68``, whose flow and constraints equal
``a2169b2``'s, in 240 s beside the release run::

   PASS manifest: 12 files, checksums match
   PASS lef: size 2526.000 2526.000 um, 60 pins, as the database (60 ports, die 2526.000 2526.000 um)
   PASS supply netlist: 189978 instances, 60 ports, supply pins 380468 on 4 nets as in the database
   PASS liberty: slow 60 pins, clock-to-output 8.1076 ns; typ 60 pins, clock-to-output 4.8816 ns; fast 60 pins, clock-to-output 3.2573 ns
   PASS timing func slow: setup 0.0171 ns (reference 0.0171), hold 0.1194 ns (reference 0.1194), 56 port nets unannotated
   PASS timing func typ: setup 3.7660 ns (reference 3.7660), hold 0.0521 ns (reference 0.0521), 56 port nets unannotated
   PASS timing func fast: setup 5.8806 ns (reference 5.8806), hold 0.0229 ns (reference 0.0229), 56 port nets unannotated
   PASS timing shift slow: setup 3.2102 ns (reference 3.2102), hold 0.0185 ns (reference 0.0185), 56 port nets unannotated
   PASS gds: top cell foggia, 2526.000 x 2526.000 um, 57 layers, 281 cells, every port labelled
   views-check: 9 passed, 0 failed

Sign-off gave setup 0.01711 ns at slow in func, hold 0.11942 ns at slow and 0.02286 ns at fast in func,
and 0.018453 ns in shift at slow (runs/full17.rst); the read-back agrees to the tenth of a picosecond.
The bad-input case below was not run again on these views.

full_16
-------

The views of full_16, the layout of release 1.2, were made by ``make signoff`` at commit ``dda5bfe``
(the manifest's header gives ``dda5bfe`` and the database sha256 7d388dde20a9c362). ``make
views-check`` read them back in a checkout of ``7eb7120``, whose flow and constraints equal
``dda5bfe``'s, in 251 s beside the release run::

   PASS manifest: 12 files, checksums match
   PASS lef: size 2526.000 2526.000 um, 60 pins, as the database (60 ports, die 2526.000 2526.000 um)
   PASS supply netlist: 189983 instances, 60 ports, supply pins 380478 on 4 nets as in the database
   PASS liberty: slow 60 pins, clock-to-output 8.0860 ns; typ 60 pins, clock-to-output 4.8624 ns; fast 60 pins, clock-to-output 3.2411 ns
   PASS timing func slow: setup 0.0958 ns (reference 0.0958), hold 0.1196 ns (reference 0.1196), 56 port nets unannotated
   PASS timing func typ: setup 3.8693 ns (reference 3.8693), hold 0.0522 ns (reference 0.0522), 56 port nets unannotated
   PASS timing func fast: setup 5.9200 ns (reference 5.9200), hold 0.0229 ns (reference 0.0229), 56 port nets unannotated
   PASS timing shift slow: setup 3.2097 ns (reference 3.2097), hold 0.0513 ns (reference 0.0513), 56 port nets unannotated
   PASS gds: top cell foggia, 2526.000 x 2526.000 um, 57 layers, 281 cells, every port labelled
   views-check: 9 passed, 0 failed

Sign-off gave setup 0.095808 ns at slow in func, hold 0.119616 ns at slow and 0.022922 ns at fast in
func, and 0.051262 ns in shift at slow (runs/full16.rst); the read-back agrees to the tenth of a
picosecond. The bad-input case below was not run again on these views.

full_14
-------

The views of full_14, the layout of release 1.1, were made by ``make signoff`` at commit ``da39048``
with the run records being edited (the manifest's header gives ``da39048+`` and the database sha256
1fbca3af29c9d46b). ``make views-check`` read them back after the release run, in a checkout of
``c6b4f97``, in 210 s::

   PASS manifest: 12 files, checksums match
   PASS lef: size 2526.000 2526.000 um, 60 pins, as the database (60 ports, die 2526.000 2526.000 um)
   PASS supply netlist: 189180 instances, 60 ports, supply pins 378872 on 4 nets as in the database
   PASS liberty: slow 60 pins, clock-to-output 7.7682 ns; typ 60 pins, clock-to-output 4.7023 ns; fast 60 pins, clock-to-output 3.1621 ns
   PASS timing func slow: setup 0.0008 ns (reference 0.0008), hold 0.1041 ns (reference 0.1041), 56 port nets unannotated
   PASS timing func typ: setup 3.6948 ns (reference 3.6948), hold 0.0895 ns (reference 0.0895), 56 port nets unannotated
   PASS timing func fast: setup 5.7834 ns (reference 5.7834), hold 0.0218 ns (reference 0.0218), 56 port nets unannotated
   PASS timing shift slow: setup 5.5364 ns (reference 5.5364), hold 0.0375 ns (reference 0.0375), 56 port nets unannotated
   PASS gds: top cell foggia, 2526.000 x 2526.000 um, 57 layers, 281 cells, every port labelled
   views-check: 9 passed, 0 failed

Sign-off gave setup 0.000782 ns at slow in func, hold 0.10415 ns at slow and 0.021828 ns at fast in
func, and 0.037451 ns in shift at slow (runs/full14_signoff.rst); the read-back agrees to the tenth
of a picosecond. The bad-input case below was not run again on these views.

full_13
-------

The views of full_13 were first made by ``make signoff`` (database sha256 f6c9b78f2bee32f4). Their
read-back with ``make views-check`` failed on the timing models, in a checkout of ``6387b7b``::

   FAIL liberty: the typ clock-to-output (inf ns) is not below the corner before (inf ns); the fast
        clock-to-output (inf ns) is not below the corner before (inf ns)
   views-check: 8 passed, 1 failed

On this layout the model writer gave the falling-edge arcs that it relates to a forwarded clock
output itself (htx_clk at every corner, mod_clk0 and mod_clk1 at some) a ``cell_rise`` table of
``INF`` values, two such tables at slow and fast and three at typical. Those groups are the ones
that OpenSTA drops with Warning 1212, so no reader times them, and the mean clock-to-output of
the check took them in. Since commit ``40bbbf2`` flow/views.tcl takes out every timing group of an
output whose related pin is that output, six groups in each model, and stops if a table still holds
``INF``. The check no longer accepts Warning 1212, fails on such a group or on a table value that is
not a finite number, and leaves non-finite values out of the mean. The models hold no arcs for the
three forwarded clocks, as readers saw them before.

The old models were read once more by the new check, from a copy of the hand-off folder made with
hard links, and the liberty item failed on them::

   FAIL liberty: Warning 1212: .../handoff_bad/foggia_slow.lib line 190, timing group from output port.; ...

In that run the two slow and typical timing items failed too, but not on the old views: ``make views``
was rewriting the SPEF files of the same inodes while the copy was read, and those two failures
(``STA-1670 ... syntax error``) come from files being written. They are no evidence either way.

``make views`` then rebuilt the models, SPEF and SDC files (commit ``40bbbf2``), and ``make
views-check`` passed nine of nine in 173 s, beside a timing session of two threads::

   PASS manifest: 12 files, checksums match
   PASS lef: size 2526.000 2526.000 um, 60 pins, as the database (60 ports, die 2526.000 2526.000 um)
   PASS supply netlist: 189184 instances, 60 ports, supply pins 378880 on 4 nets as in the database
   PASS liberty: slow 60 pins, clock-to-output 7.7577 ns; typ 60 pins, clock-to-output 4.6949 ns;
        fast 60 pins, clock-to-output 3.1568 ns
   PASS timing func slow: setup 0.0014 ns (reference 0.0014), hold 0.1023 ns (reference 0.1023), 56 port nets unannotated
   PASS timing func typ: setup 3.6879 ns (reference 3.6879), hold 0.0878 ns (reference 0.0878), 56 port nets unannotated
   PASS timing func fast: setup 5.7783 ns (reference 5.7783), hold 0.0305 ns (reference 0.0305), 56 port nets unannotated
   PASS timing shift slow: setup 5.5366 ns (reference 5.5366), hold 0.0429 ns (reference 0.0429), 56 port nets unannotated
   PASS gds: top cell foggia, 2526.000 x 2526.000 um, 57 layers, 281 cells, every port labelled
   views-check: 9 passed, 0 failed

Sign-off gave setup 0.001386 ns at slow in func and hold 0.030451 ns at fast in func (output hold of
``htx_data[2]``), 0.10231 ns at slow and 0.042877 ns in shift at slow (runs/full13_signoff.rst); the
read-back agrees to the tenth of a picosecond. The manifest's header names the database by its
sha256 and the commit ``40bbbf2``.

Bad input
---------

tests/cases/views_truncated_spef.sh makes a copy of the hand-off folder whose slow SPEF ends after
the last whole net in its first half (35,495 of 101,370 nets), so that it still parses, and leaves
the manifest as it was. The check must fail on it. For the default build folder it is run as::

   tests/cases/views_truncated_spef.sh build/foggia/handoff build/foggia/6_final.odb

On the hand-off of the first run it failed on the checksum and on both slow timings, and passed the
rest, in 207 s::

   FAIL manifest: foggia_slow.spef does not match its checksum
   FAIL timing func slow: reference: 65875 drivers besides the port nets without parasitics, 0 in part;
        readback: 65875 drivers besides the port nets without parasitics, 0 in part
   FAIL timing shift slow: reference: 65875 drivers besides the port nets without parasitics, 0 in part;
        readback: 65875 drivers besides the port nets without parasitics, 0 in part
   views-check: 6 passed, 3 failed
   views_truncated_spef: the read-back failed, as it must

Both sides read the same SPEF, so they still agreed (setup -2.0276 ns and hold -0.6669 ns at slow),
and only the count of nets without parasitics showed the cut. An earlier copy cut in the middle of a
line stopped both tools with ``STA-1670 ... syntax error``.

Findings
--------

OpenSTA 3.1.0 stopped on an assertion (``TableBlock<Edge>``, ``__n < this->size()``) or a
segmentation fault at the slow and fast corners, with 4 threads and with 1, when the first read-back
counted the cells and searched for the worst path before it asked for the worst slack. Three other
orders ran through on the slow corner, each of them with worst_slack first or without the cell
count. The read-back now takes both worst slacks first and counts the cells last, and it has not
stopped since. The cause in the timer was not looked into.

write_timing_model gives the forwarded clock outputs (htx_clk, mod_clk0, mod_clk1), which carry
generated clocks, arcs related to the output itself. OpenSTA drops them with ``Warning 1212 ...
timing group from output port``, so the models hold no clock-to-output for those three ports. Up to
full_11 the check accepted that warning for exactly those timing groups; on full_13 some of them held
``INF`` tables, and flow/views.tcl now takes them out (see full_13 above). The timing of the
forwarded clocks against hclk and clk is given by the SDC files (generated clocks), not by the models.

Not checked
-----------

* Timing models of the shift mode. The models are written in functional mode only.
* The timing models as a timing of the chip's ports. The check loads them and compares their pins,
  corners and mean clock-to-output, but does not time a board with them against the full netlist.
* The shift mode at typ and fast.
* The GDS against the layout in any depth (LVS and DRC belong to sign-off). Its layers are checked
  for presence, not for content.
* The SDC files against constraints/\*.sdc line by line. They are judged by the timing they give.

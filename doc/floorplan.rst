Floorplan
=========

Data crosses the die from left to right. The ingress shell sits on the
left beside the bank 6 pins, the egress shell on the right beside banks
2 and 3, the SRAM controller along the top edge and the register file
and host port on the left above the ingress link. The core fills the
rest. Its chain table takes the two middle block RAM rows, and the block
RAMs of lanes 0 and 1 sit in the rows above and below. The shell is held
in the same regions in both variants, so the link skews and interface
budgets worked out on one variant carry over to the other, and they are
checked again on the runs of each.

The floorplan is one script, ``flow/floorplan.py``, which nextpnr runs
before placement (``--pre-place``) in every run of ``flow/pnr.sh``. The
shell regions themselves are listed in ``flow/shell_regions.py``, which
the floorplan and its checks share. Coordinates below are nextpnr tile
coordinates of the LFE5U-85F, x from 0 at the left edge to 126 at the
right, y from 0 at the top to 95 at the bottom, and every box includes
its edges.

Regions
-------

Each region holds the logic cells (LUTs, registers and distributed RAM)
of the shell units it names. Block RAMs are fixed to sites instead (see
Block RAMs below), and the core is left free.

===============  ===========  ===========  =========================================
Region           x            y            Holds
===============  ===========  ===========  =========================================
Ingress strip    1 to 20      50 to 93     receiver (``u_link_rx``), gearing
                                           (``u_ingress_io``)
Egress strip     100 to 125   18 to 90     transmitter (``u_link_tx``), merger
                                           (``u_merger``), gearing (``u_egress_io``)
SRAM controller  25 to 50     1 to 34      counter path and SRAM controller
                                           (``u_counters``)
Host port        1 to 12      34 to 50     QSPI port (``u_qspi``), and every
                                           register from ``rtl/shell/qspi_slave.sv``
Egress counts    104 to 124   36 to 68     egress side registers of the count
                                           crossings (``rtl/lib/count_sync.sv``)
===============  ===========  ===========  =========================================

The host port region sits next to the bank 7 pins and takes the QSPI
port's cells both by name and by source file, because synthesis names
many of the port's registers after the top-level nets they drive. The
register file and the host bridge are left free, because held by bank 7
their 512-bit table staging registers crowd the routing where it meets
the table in row 46. The count region keeps the gray registers of the
egress to core counts beside the merger, where their counters are. The
two-flop synchronizers of the ``ing_fc`` hold sources and of the first
admission check's flag (``u_core_reset_sync``, ``u_egress_reset_sync``,
``u_egress_held_sync``, ``u_eg_fc_sync``, ``u_recall_sync`` and
``u_room_sync``) are held in the ingress strip by name and source file. Left free, a first stage sat by its source on the far side of the
die, and the ingress reset reached its reset input through 6.6 to 7.4 ns
of route. The level itself may take three ingress cycles (Encapsulation
engine specification, section Clock domain crossings). The ingress side
of each count that leaves the ingress domain (the gray count registers and
the source side of the reset handshake of ``u_ingress_sofs_sync``,
``u_ingress_entries_sync``, ``u_credits_lost_sync`` and
``u_uncharged_sync``) is held in the ingress strip by clock, name and
source file. Left free, the frame start count's side sat by the
dispatcher, and the ingress reset reached the synchronous term of its
handshake through 5.6 to 6.6 ns of route. The gray bits may skew by up
to an ingress period on their way out (same section). The other shell
cells (the register file, the host bridge, the crossing FIFOs between the
strips and the core, the clock and reset sequencer and the reset copies)
are placed freely.

A region holds a unit's cells by their names, but synthesis flattens the
shell and names some cells after a net of a neighbouring unit. The
floorplan therefore leaves free every register whose source is another
shell file (for example register file registers named after counter
nets) and every LUT whose whole fan-out leaves the unit without reaching
one of its registers, an I/O cell or a block RAM. The same list is derived
from the synthesized netlist by ``flow/compare_shell.py``, which fails if
the floorplan left other cells free or if the two variants differ. The
static placer of nextpnr 0.11 can still leave a held cell a tile or two
outside its region, so ``flow/pre_route.py`` moves any such cell to the
nearest legal free site inside its region before routing.

The ingress and egress strips cross the middle block RAM rows, but they
hold logic cells only, and every shell block RAM is fixed to an outer
row, so the table keeps the middle rows.

Block RAMs
----------

The device has four block RAM rows of 52 sites, at y 22, 46, 70 and 82.
Both variants use 118 blocks at commit 6dbf219 (96 PDPW16KD in the table
and 22 DP16KD), every one fixed to a site by the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 16 30

   * - Owner
     - Blocks
     - Row y
     - Rule, x
     - Sites
   * - Chain table, words 2, 1, 0 and 3, left to right
     - 48
     - 46
     - centred
     - x 8 to 116, word 0 at x 62 to 89
   * - Chain table, words 6, 4, 5 and 7, left to right
     - 48
     - 70
     - centred
     - x 8 to 116
   * - Ingress FIFO
     - 3
     - 82
     - 14 to 20
     - x 15 to 19
   * - Dispatcher, header length cache
     - 2
     - 82
     - 24 to 38
     - x 24 and 26
   * - Lane 0 output FIFO
     - 4
     - 22
     - 111 to 118
     - x 111 to 118
   * - Lane 1 output FIFO
     - 4
     - 82
     - 114 to 120
     - x 114 to 120
   * - Order FIFO
     - 1
     - 22
     - 120
     - x 120
   * - Lane 0 (core)
     - 4
     - 22
     - 40 to 90
     - x 40 to 46
   * - Lane 1 (core)
     - 4
     - 82
     - 40 to 90
     - x 40 to 46

Each owner takes the free sites of its span in name order, so the sites
are the same in both variants. The outer-row sites above were read from
the placement dumps of both variants' runs with the floorplan of commit
942bb47 (seed 1), and those of the ingress FIFO and the length cache
from the runs of commit 6dbf219 (``make pnr``, seed 1). The table's word order is that of commit 18c1eb7,
whose floorplan no full run has used yet, so its sites were worked out
from the rule and the device's site list, which nextpnr gives through its
Python API.

A word's twelve blocks stay together, slice by slice with the six banks
side by side, so its bank select and syndrome are taken locally. In bank
order every one of the 576 write and select nets would span both rows.
Row 46 holds words 2, 1, 0 and 3 from left to right, which puts the
pointer word (word 0), the only word that closes the read loop, just
right of the middle of the row beside the prefetch engines. With the
pointer word left of the middle, its bank select shared the most
congested tiles of the die with the dispatcher's payload bus and the
write register. Four sites of each middle row and 84 of the outer rows
stay free.

Holding the shell
-----------------

The shell is the same netlist in both variants. ``flow/synth.sh`` maps
the shell alone first, and because the shell takes no parameter (every
figure that differs between the variants enters through a core port or
a register), both variants get the same shell netlist. It then maps the
core inside the top with the shell as a black box, puts the shell netlist
in and flattens, so the shell's cells carry the same names in both
variants. ``make synth`` ends with ``flow/compare_shell.py --synth``,
which fails unless the two shell netlists are identical and each
flattened netlist holds the shell whole. At commit 18c1eb7 both shell
netlists have 16,160 cells (``bash flow/synth.sh label 6`` and
``bash flow/synth.sh overlay 6``, then ``flow/compare_shell.py``), and
16,677 at commit a7f86b2.

In normal use the shell units are held in the strip regions above, the
same in both variants, and the placer is free inside them. This is the
default of ``flow/floorplan.py``. ``flow/pnr_all.sh`` ends with
``flow/compare_shell.py --runs``, which fails a run whose placement puts
a shell cell outside its region or leaves a region empty.

In the runs with the floorplan of commit 942bb47 (seed 1, both variants,
``flow/pnr.sh``), the floorplan held 2,726 shell cells in the ingress
strip, 2,886 in the egress strip, 3,267 in the SRAM region and 108 in the
host port region, the same in both variants, besides 146 QSPI registers
and 48 count registers in their own regions. ``flow/compare_shell.py
--runs`` found one LUT of the QSPI port
(``u_shell.u_qspi.request_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1_Q_LUT4_Z``)
outside the host port region in each run, at x 25, y 31 in the label run
and at x 24, y 35 in the overlay run, so both runs fail that check.

Special cases
~~~~~~~~~~~~~

Two environment variables of ``flow/pnr.sh`` change how the shell is
held:

* ``SHELL_BELS=file`` fixes every shell cell to the site named in
  ``file``. Every run writes such a file (``shell_bels.csv`` in its
  folder) before routing, so the shell placement of one run can be
  copied cell by cell into a run of the other variant. The floorplan
  fails unless every shell cell of the design is fixed. Note that the one
  label run tried with this option, on seed 1 with the shell placement of
  the overlay run of commit cc21b54, stopped in nextpnr 0.11 with an
  assertion failure (``index < length`` in ``relptr.h``) during
  placement, so the option has no routed run of the label variant.
* ``SHELL_REGIONS=0`` leaves the strip regions out. The QSPI and count
  regions and the block RAM sites stay.

Placement pictures
------------------

``flow/pnr.sh`` draws each run's placement with ``flow/placement_png.py``
from the placement dump that nextpnr writes before routing. The pictures
of the release runs in ``make release`` at commit 9c5fde8, label seed 5,
the committed seed, and overlay seed 7, its best core clock, are
``runs/placement-label.png`` and ``runs/placement-overlay.png``.

L2: the netlist for LVS
=======================

Record H1 checked the hand-off netlist for LVS (``LEVEL_pg.v``) only for its cells and supplies. The sign-off command's own output folders of the whole runs W2 (``build/signoff/LEVEL/lvs/``, ``decks/`` and ``layout/``) and ``signoff help decks`` show what its LVS compared:

- The layout side is the stream ``lvs/extracted.gds``, extracted by Magic with the kit's start-up file (``extract all``, no parasitics) into ``LEVEL.ext``.
- The netlist side is not a Verilog file. It is the table ``decks/database.tsv`` of every instance (master, orientation, origin and the net on every pin, supplies included), every port and the supplies, which ``decks/database.tcl`` dumps from ``layout/final.odb``. That database is made by ``layout/export.tcl`` in OpenROAD from the platform's technology and cell LEF, the SRAM's LEF (and, at the top, the partition's abstract ``build/sector_engine/views/sector_engine.lef``) and the final DEF ``build/LEVEL/8_final.def``, the configuration's ``files.def``.
- Its LVS items read "compared 78907 instances, 34765 nets and 144 ports" (partition) and "84117 instances, 32287 nets and 363 ports" (top), the table's rows with fill and antenna cells.

The sign-off command's own Verilog netlists (``layout/final.v``, ``final.pg.v``) leave out cells without signal pins and serve its netlist and gate-simulation checks, not LVS.

The hand-off's netlist step (``flow/handoff.tcl``, commit dbc794b) now reads the same LEF files and the final DEF and writes both netlists from that read: ``LEVEL.v`` without fill and ``LEVEL_pg.v`` with every cell and its supply pins. A second session reads ``LEVEL_pg.v`` back with ``read_verilog`` and ``link_design`` and holds it to the DEF's instances, ports and pin connections one by one, and ``make handoff`` fails on any difference.

On run R4's final databases the new netlists matched the DEF in 79,051 ports and cells and 278,237 pins (partition) and 84,480 and 283,825 (top), and so did R4's released ``sector_engine_pg.v`` made from the database. Outside the repository the same tables were compared with the sign-off command's ``database.tsv`` of run W2 at both levels and were equal row for row. Three changed copies of the partition's netlist each ended the check with exit 1 and the differing line printed: two pins of ``_09432_`` swapped, ``FILLER_0_1071`` with ``.VSS(VDD)``, and that fill cell deleted. ``make readback`` passed on R4 with the new netlists in place of R4's.

The netlist for timing is now written from the DEF too. Its connections are those of before, but its order of wires and instances differs, so the file is not byte for byte the one of release 1.0. The hand-off netlist itself was not run through the sign-off command's LVS; the proof is its equality with the table that that LVS compared.

Gate test pins and the mutant prover of run r17
===============================================

Release run r15 failed the mutant bar by one drawn mutant (runs/r15_mutants.rst).
Its notes say that the check tried no survivor for equivalence and none for
differences that no output uses, because the design holds a cell that its
prover cannot model. Its proof logs, read again for this record, name the
cell. Yosys maps every memory of the RTL to registers except the link FIFO's
storage::

    proofs/proof.log:23   Not mapping memory \u_lfifo.storage in module \proof (write clock 1 is incompatible with other clocks).
    proofs/proof_model.log:2   Line 281648: Cannot find the model for subcircuit $mem_v2.

Release 1.2 writes each of the eight words of that storage under its own
clock gate, so the memory has eight write clocks, and the prover's memory
mapping takes only one. In 1.0 and 1.1 the storage had a single write
clock, and runs r05 and r10 set aside a mutant on the very pin of survivor 12
below (r05's mutant 10, the same gate's test pin stuck at 0,
runs/r05_mutants.rst). The sign-off
command's rules set aside a survivor that shows only when a clock gate's test
pin rises while the scan enable is held at 0. Survivor 12 of r15 is of that
kind (the test pin of u_cfg.carrier[6].u_shadow_gate.u_cell stuck at 0), but
the analysis could not run on this RTL. The item stays in tb/pending with a
reason that begins with 'tool:'.

Own check
---------

``make gate-test-pins`` (checks/gate_test_pins.py) reads the RTL as
design.json lists it with Yosys's read_slang, as the sign-off's mutant check
reads it, flattens it and requires the test pin of
every kit clock gate to be the scan_en port itself. With scan_en held at 0
(the sign-off's [[inserted]] entry and every functional run), such a pin is
already 0, so a stuck-at-0 mutant on it changes no output.
``make gate-test-pins-faults`` ties the test enable of the link FIFO's read
gate low in a copy of its file, and the check must refuse it.

=====================  ==========================================================  ======
Run at commit 0dd3f16  Result                                                      Status
=====================  ==========================================================  ======
gate-test-pins         191 of 191 gates with SCE on scan_en, u_cfg.carrier[6]      PASS
                       .u_shadow_gate.u_cell among them
gate-test-pins-faults  FAIL  u_lfifo.u_head_gate.u_cell: SCE on ['0'], not on       PASS
                       scan_en [6]; 190 of 191
=====================  ==========================================================  ======

What this does not settle:

- It stands in for one survivor only. Survivor 20 (a hop bank's read register
  loaded in every cycle) is of the kind that the rules set aside when only a
  RAM's idle pins or unused reads change, but no own check shows that, and its
  cause in runs/r15_mutants.rst comes from reading the RTL.
- A survivor that the command sets aside is replaced by another drawn mutant,
  which may survive as well. The bar is therefore not shown to be met, and
  release 1.2 is still not signed off with the release bars.
- The RTL was not changed to give the prover a single-clock memory: the
  design and the draw stay as they are.

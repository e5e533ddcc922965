S6: whole sign-off of L18
=========================

S6 is the whole sign-off run of release 1.1 on layout L18 with ``--record``
(``make signoff-eco-record`` at commit f14ff2c, on the build in which L18 was
made, 45 minutes). Its 20 recorded figures are the rows ``muslin_eco`` of
``runs/signoff.csv``::

   SIGNOFF PASS muslin_eco: 31 passed; not applicable: rebuilt, levels, record
   PASS  frozen       11 of 11 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  rtl          7 of 7 items passed, 835 s
   PASS  drc          3 of 3 items passed, 1933 s
   PASS  lvs          27 of 27 items passed, 1394 s
   PASS  faults       26 of 26 items passed, 764 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51
   mutants all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   mutants control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   lines: 100 % (at least 90), 1340 of 1340 covered
   branches: 100 % (at least 90), 680 of 680 covered

``frozen`` compares L18's filled DEF with L17's. Ports, clock tree, placement,
base layers, pins, pin order and outline have no change, nor have the wires,
vias and fill of TopMetal1 and TopMetal2. 51 nets differ on Metal1 to Metal5:
the 41 that the ECO stage routed again, and 10 neighbours whose wires the
detailed router moved. The mutant survivors are those of release 1.0 (a buffer
gate enable, the engine's bank pointer reset and an unwrap load), which the
core bench catches inside the core; the faults check plants each of the three
in the patched RTL and sees the core bench fail.

The faults check ran 26 faults on copies of the project: release 1.0's 19 on
L18's files and the patched copy, the testbench, the BIST netlist check, the
four-state reset check and the spare-cell check each with release 1.0's
expectation (all four fail on L18), a used spare with a floating input and one
clocked off the tree (the spare-cell check fails), and a square on Activ in
L18's GDS (the layer comparison fails).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S5 (L17)
     - S6 (L18)
     - Change
   * - worst setup slack, all modes, slow (ns)
     - +0.293
     - +0.296
     - +0.003
   * - worst setup slack, ``func``, slow (ns)
     - +0.434
     - +0.435
     - +0.002
   * - worst hold slack, slow and fast (ns)
     - +0.101
     - +0.102
     - +0.000
   * - power on the workload, typical (mW)
     - 21.943
     - 21.943
     - +0.001
   * - static IR drop on VDD at load
     - 0.0632%
     - 0.0633%
     - +0.0001
   * - logic cells at synthesis
     - 31,810
     - 31,828
     - +18
   * - registers
     - 5,270
     - 5,273
     - +3
   * - cells placed, cell area (um2)
     - 40,208, 673,260
     - 40,208, 673,260
     - 0
   * - wire length (um)
     - 2,040,318
     - 2,045,432
     - +5,115 (+0.25%)
   * - vias
     - 299,646
     - 299,864
     - +218
   * - nets routed again
     -
     - 51
     -
   * - spares used, reach of the spares left (um)
     - 0, 134.1
     - 18, 141.9
     -

The S5 figures come from its record and report, which the release run R1
repeated. The 18 more logic cells at synthesis are the ECO's functions in
release 1.1's ``files.synth``.

Run records
===========

Each row is one run of the flow that decided something, newest last. WNS and
TNS are setup at SS in ps and hold is the worst hold slack at FF in ps, with
ideal clocks before the clock tree and on extracted parasitics after
routing. Figures that rest on the register files'
typical-only views are estimates. Area is OpenROAD's design area, which
includes the 2,537 um² of the register files, except in the sizing row.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um²)
   * - :doc:`sizing <sizing>`
     - 740139f
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,640 (Yosys, ``NUM_TAPS`` = 1)
   * - :doc:`first placement <first_placement>`
     - 740139f
     - detailed placement
     - -521.5
     - -293,340
     - -10.0
     - not routed
     - not routed
     - 11,730
   * - :doc:`first placement <first_placement>`, Kogge-Stone loop adders
     - 12a0f68
     - detailed placement
     - -479.7
     - -310,100
     - -8.5
     - not routed
     - not routed
     - not recorded
   * - :doc:`retimed loop <retimed_loop>`, no setup repair
     - 965fc2d
     - detailed placement
     - -263.3
     - -15,233
     - -9.1
     - not routed
     - not routed
     - 12,096
   * - :doc:`retimed loop <retimed_loop>`, setup repair at placement (CI)
     - be8e936
     - detailed placement
     - -8.8
     - -43.8
     - -9.1
     - not routed
     - not routed
     - 12,097
   * - :doc:`clock tree trial <clock_tree_trial>`
     - da44938
     - clock tree and repair
     - +0.1
     - 0
     - -30.2
     - not routed
     - not routed
     - 12,450
   * - :doc:`routing trial <route_trial>`
     - 8deecb0
     - detailed route and fill
     - -80.3
     - -1,302
     - +9.9
     - 0
     - 0 from the router; 4,280 V6 spacing faults in sign-off's DRC
     - 12,458
   * - :doc:`first full pass <first_full_pass>`
     - b92e75f
     - detailed route, fill, whole sign-off run
     - +0.1
     - 0
     - +10.0
     - 0
     - 0 from the router; 4,395 V6 spacing faults in sign-off's DRC
     - 12,960
   * - :doc:`RTL check on the new synthesis <rtl_check>`
     - b92e75f
     - synthesis, sign-off's RTL check alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,227 (Yosys)
   * - :doc:`grid with the macro mesh <ir_grid>`, on the first full pass's database
     - b92e75f
     - power grid rebuilt, sign-off's drop analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`closure run <closure>`
     - b92e75f
     - detailed route, fill, closure, whole sign-off run
     - +6.7
     - 0
     - +8.2
     - 0
     - 0 from the router; 13 M7 width faults, then none after narrowing the mesh stacks
     - 13,038
   * - :doc:`ECO revision <eco>`
     - b92e75f
     - ECO on the final database, whole sign-off run
     - +6.7
     - 0
     - +8.2
     - 0
     - 0 from the router; 8 routing markers in sign-off where new wires meet held ones
     - 13,038 plus two buffers
   * - :doc:`release run <release>`, base, from a fresh clone
     - b92e75f
     - detailed route, fill, closure, whole sign-off run
     - +4.3
     - 0
     - +8.4
     - 0
     - 0 from the router; none in sign-off's routing check or in 55 DRC windows
     - 13,037
   * - :doc:`release run <release>`, :doc:`ECO revision <eco>`
     - b92e75f
     - ECO on the final database with four rounds of spacing repair, whole sign-off run
     - +4.3
     - 0
     - +8.4
     - 0
     - 0 from the router after four rounds of spacing repair; none in sign-off's routing check or in 55 DRC windows
     - 13,037 plus two buffers
   * - :doc:`release 1.2 <release_1_2>`, base, from a fresh clone
     - 99c0e06
     - detailed route, closure, whole sign-off run
     - +7.7
     - 0
     - +8.8
     - 0
     - 0 from the router; none in sign-off's routing check or in 55 DRC windows
     - 13,133
   * - :doc:`release 1.2 <release_1_2>`, ECO revision
     - 99c0e06
     - ECO on the final database with two rounds of the spacing check, whole sign-off run
     - +7.7
     - 0
     - +8.8
     - 0
     - 0 from the router after one round of spacing repair; none in sign-off's routing check or in 55 DRC windows
     - 13,133
   * - :doc:`release 1.3 <release_1_3>`, base, from a fresh clone
     - 99c0e06
     - clock tree with the slew split at TT, detailed route, closure, whole sign-off run
     - +4.3
     - 0
     - +8.5
     - 0
     - 0 from the router; none in sign-off's routing check or in 55 DRC windows
     - 13,134
   * - :doc:`release 1.3 <release_1_3>`, ECO revision
     - 99c0e06
     - ECO on the final database with two rounds of the spacing check, whole sign-off run
     - +4.3
     - 0
     - +8.5
     - 0
     - 0 from the router after one round of spacing repair; none in sign-off's routing check or in 55 DRC windows
     - 13,134
   * - :doc:`release 1.4 <release_1_4>`, base, from a fresh clone
     - 99c0e06
     - synthesis to GDS, whole sign-off run with the RTL check told of the registers that synthesis removes
     - +4.3
     - 0
     - +8.5
     - 0
     - 0 from the router; none in sign-off's routing check or in 55 DRC windows
     - 13,134
   * - :doc:`release 1.4 <release_1_4>`, ECO revision
     - 99c0e06
     - ECO on the final database with two rounds of the spacing check, whole sign-off run
     - +4.3
     - 0
     - +8.5
     - 0
     - 0 from the router after one round of spacing repair; none in sign-off's routing check or in 55 DRC windows
     - 13,134

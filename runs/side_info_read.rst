Side information read a cycle ahead
===================================

The placement of ``71c72b8`` at SS with an ideal clock ended at -37.7 ps
after repair, and its five worst paths all ran from the sweep's side
information read registers into ``side_info.cplco``:

.. code-block:: text

   Startpoint: sweep.si_read_set[0]$_SDFFE_PP0P_
   Endpoint: side_info.cplco[1]$_SDFF_PP0_
   ...
        1080.9   data arrival time
        1043.2   data required time
         -37.7   slack (VIOLATED)

The path holds 24 levels of logic and three repeaters (``wire693`` to
``wire695``, about 170 ps) between the two units. The set picks each lane's
block, the block picks its source block, and the source block picks the
band coordinate before the decode and the shift. The next four paths start
at ``si_read_set[0]``, ``si_read_buffer[1]`` and ``si_read_cpl_band[1]``
(-31.1 to -19.2 ps). Earlier layouts had led with ``side_info.cplco`` and
``spxco`` as well, down to -158 ps before repair at global route.

Commit ``96c9436`` moves the read address and the source-block lookup a cycle
ahead. The sweep registers the address at stage 2 (``si_next_set``,
``si_next_buffer``, ``si_next_cpl_band``, ``si_next_spx_band``), and the side
information registers it for stage 3 beside its coordinate rows, with three
kept copies of the buffer select. At the same edge it registers each lane's
``cpl_from`` and ``spx_from`` and both masters, looked up in the values that
the source blocks and masters take at that edge. The last cycle holds the
band select, the decode and the shift, and every path into ``cplco`` and
``spxco`` now starts inside the side information. ``cplco`` and ``spxco``
come in the same cycle with the same values.

Writes do reach a looked-up entry in the cycle before the read: the side
information read check counts 4 to 28 such lookups in six of the twelve
bench runs. A lookup in the registered source blocks fails the check at cycle
2,913 of ``coupling``.

Synthesis
---------

``make synth FLOW_THREADS=3`` ran on ``96c9436``, and OpenSTA timed it and
the synthesized netlist of ``71c72b8`` at SS with an ideal clock, no wires,
33 ps of setup uncertainty and the 5% derates.

.. list-table::
   :header-rows: 1

   * - item (synthesized netlist, SS, no wires)
     - ``71c72b8``
     - ``96c9436``
   * - cells
     - 172,685
     - 173,705
   * - worst setup of the design
     - +183.7 ps (``side_info.spxco[2]``)
     - +194.9 ps (``sweep.rms.square_middle10[15]``)
   * - into ``cplco`` and ``spxco``, from the set or the source blocks
     - +210.8 ps (``sweep.si_read_set[0]``)
     - +474.3 ps (``side_info.lanes[1].spx_from[1]``)
   * - into ``cplco`` and ``spxco``, from the buffer select
     - +236.3 ps (``sweep.si_read_buffer[2]``)
     - +300.3 ps (``side_info.cpl_buffer``)
   * - into ``cplco`` and ``spxco``, from the band
     - +183.7 ps (``sweep.si_read_spx_band[0]``)
     - +196.5 ps (``side_info.read_cpl_band[3]``)
   * - into ``cplco`` and ``spxco``, from the masters
     -
     - +579.8 ps (``side_info.cpl_scale[1]``)
   * - into ``lanes[].cpl_from`` and ``spx_from``
     -
     - +458.4 ps (from ``unpacker.parser.si_write_block[1]``)
   * - into the sweep's read address registers
     - +778.0 ps
     - +558.2 ps (from ``sweep.stage1_source[1]``, band lookup)

Synthesis maps for 820 ps, so a path that meets that target shows about the
same slack however deep it is. The band select is now the deepest path into
``cplco`` (21 gates from ``read_cpl_band``), but it starts beside the
coordinate rows. The lookup cycle starts at the parser's write registers,
because it reads the source blocks after the write.

Checks
------

``make lint`` passes. The bench passes 15 of 15 with 13,708 cycles for the
workload frame. All twelve bench runs pass under ``make sim`` with the
exponent and side information read checks. Mutants catch 30 of 30 and 18 of
20 (two and one proved equivalent). Survivors 95 and 108 lie in the lane
sequencer and the parser. Coverage is 94.8% of lines (4,814 of 5,080) and
91.3% of branches (3,077 of 3,369). The side information's two uncovered
branches are the ``lane_block`` bound of the lookup, which only set 3 reaches
and which two lanes never issue.

Not done
--------

The layout has not been rebuilt on this RTL, so the placed slack of the new
paths is not known. ``make rtl-units`` was not run, since neither unit is in
its default list, and the ``rtl`` comparison and gate-level simulation need
the layout. The side information's three buffer copies replace the sweep's
four, which the ``rtl`` comparison paired as clones of one value.

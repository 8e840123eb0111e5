Integration notes
=================

Blanco-ADEC is delivered as a hard macro for one instance on the media clock.
This page is for you as the SoC integrator: what the block needs around it,
what it assumes of its neighbours, and what views you receive.

Clock and reset
---------------

Drive ``clk`` from the media clock at up to 900 MHz. It is the block's only
functional clock, so nothing inside crosses clock domains. The block gates its
own decoding core off between frames, so you need no external gate. Clock
latency inside the block is balanced to the mean arrival that the port budgets
count from.

``rst_n`` is synchronous and active low. Hold it low for at least 8 cycles
with the clock running. The block registers it once next to the pin, so treat
it as an ordinary synchronous input with the default budget.

Stream interfaces
-----------------

The transport demux must deliver frames in the channel-ordered form of the
interface document, with the TUSER bits that document defines. It must mark
the first beat of every packet, because after a reset the block drops beats up
to the next mark. The mixer must store PCM samples by their tag, because
samples leave out of time order.

.. list-table:: Port budgets at 900 MHz, from the mean clock arrival
   :header-rows: 1

   * - ports
     - budget
   * - ``s_axis_*`` inputs and ``s_axis_tready``
     - 555 ps input and output delay
   * - ``m_axis_*`` outputs and ``m_axis_tready``
     - 445 ps output and input delay
   * - ``status_*``, ``irq``
     - 500 ps output delay
   * - ``rst_n``, ``scan_*``
     - 445 ps
   * - every port in scan shift (100 MHz)
     - 40% of the period

Every output comes from a register. Three paths from input pins reach logic
before a register: ``m_axis_tready`` loads the output register, ``rst_n``
gates the ``s_axis_tready`` and ``m_axis_tvalid`` registers, and
``s_axis_tvalid`` with ``s_axis_tlast`` clears the ``s_axis_tready`` register
after the last beat of a packet (about three gates).

Test
----

Scan shift runs at 100 MHz through 16 balanced chains between ``scan_in`` and
``scan_out``. Hold ``scan_mode`` high in test to open every clock gate, and
``scan_en`` high to shift. In functional mode tie both low. Scan flip-flops
invert, so a chain's output is the complement of its input after an odd
number of stages.

Floorplan and power
-------------------

The outline is an L whose northeast quarter is left to the sample-rate
converter. The die is 327.51 x 252.18 um, and the notch starts at x 163.782 um
and y 126.090 um. No pin lies on the two edges that face the notch, and the notch has
no rows, cells, wires or grid. Supply pins ``VDD`` and ``VSS`` are on the M8
and M9 mesh, 1.6 um straps with one ``VDD`` and one ``VSS`` strap every
10.8 um. Feed the block from the M9 straps over their whole length. Signals
use M1 to M7 only, so you may route over the block on M8 and M9 where the
mesh leaves room.

Views
-----

``make gds`` builds the layout views from a clean checkout: the GDS
(``build/adec/6_final.gds``), the final netlist (``6_final.v``), the DEF and
the database. ``make views`` adds the hand-off views in ``build/adec/views``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``adec.lef``
     - abstract, 327.51 x 252.18 um, with obstructions on M1 to M7 over the L
       only; M8 and M9 carry the supply straps as pins
   * - ``adec_SS.lib``, ``adec_FF.lib``
     - timing models, each written with only its own corner loaded
   * - ``adec_SS.spef``, ``adec_FF.spef``
     - the extracted parasitics

The constraints of both modes are in ``constraints/``. The notch is free on
every layer in the abstract, so you may place the sample-rate converter
there. Note three limits of the timing models. Clock-to-output carries only
the late delay, which on the first layout was 12 to 27 ps above the early
one, so your hold check on the block's outputs is optimistic by that much and
needs that margin. The supplies are plain pins in the models. The models
hold no derates or clock uncertainty, so apply your own.

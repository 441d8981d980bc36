Abstract read back in a chip
============================

``make abstract-trial`` places the block's abstract in a small chip and routes
one net to a stand-in for the thermal sensor on the keep-out, as the chip will.
The die is 243.634 x 175.810 um, 40 um larger than the block in each
direction. The block is fixed at (10, 10), which leaves 30 um of margin to its
north and east. The stand-in is a 14 x 14 um hard macro (``thermal_sensor``),
fixed with its lower-left corner at (199.634, 131.810), so that it lies
exactly on the keep-out. Its one pin, ``sense``, is a 0.12 x 0.5 um M5 shape at
the middle of its north edge, and it obstructs M1 to M4, and M5 around the
pin. A port on the die's north edge, on the M5 track above the pin
(x = 206.652 um), is joined to the pin by one net, which the router takes
through global and detailed routing on M2 to M7 with 4 threads. The target
writes ``summary.txt``, ``chip.def``, the router's violation report and a
picture of the north-east corner into ``build/flow/abstract_trial``. It reads
``build/flow/views/blenheim_dpc.lef`` unless ``TRIAL_ABSTRACT`` names another.

.. image:: abstract_trial.png
   :width: 450

Pass criteria
-------------

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - keep-out
     - no obstruction or pin shape of the block overlaps the keep-out, on any
       layer
   * - sensor
     - no shape of the sensor overlaps an obstruction of the block on its
       layer
   * - route
     - the net's wire shapes, joined where they touch, connect the port to
       the sensor pin
   * - router violations
     - the router's violation report lists none
   * - wires over the block
     - no wire shape overlaps an obstruction of the block, and none lies inside
       the block's outline outside the keep-out

The first item is the requirement itself. The second is checked apart from
the router, because the router treats both instances as fixed and would not
have to route through an overlap for it to be a short in the chip. The wire
is checked on its shapes, so a route that the router reports clean but that
crosses the block still fails. The placement check (``check_placement``) is
run and reported but not judged, for the reason given below.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 abstract
     - release 1.1 abstract
     - release 1.1, sensor obstructions up to its outline
   * - block shapes in the keep-out
     - 15, on LVTN to SLVTP and M1 to M9
     - none
     - none
   * - sensor shapes on block obstructions
     - 8, on M1 to M5
     - none
     - none
   * - route
     - 30.034 um on M5, no via
     - 30.478 um on M5 to M7, 4 vias
     - 30.478 um on M5 to M7, 4 vias
   * - wire over block obstructions
     - M5
     - none
     - none
   * - router violations
     - 9
     - 0
     - 11
   * - placement check
     - fails, sensor over the keep-out
     - fails, sensor over the keep-out
     - fails, sensor over the keep-out
   * - result
     - FAIL
     - PASS
     - FAIL

The release 1.0 abstract (run 18's views) obstructs the keep-out on every
layer. The router still ran the wire straight down M5 onto the pin, but the pin
itself lies under the block's M5 obstruction, so the connection is a short::

    FAIL abstract_trial: the block obstructs the keep-out on 15 layers; the sensor lies on the block's
    obstructions on M1 M2 M3 M4 M5; the wire crosses the block's obstructions on M5; 9 router violations

    violation type: Short
        srcs: net:sense inst:dpc
        bbox = (206.5740, 145.3100) - (206.6940, 145.8100) on Layer M5
    violation type: Short
        srcs: inst:dpc inst:sensor
        bbox = (199.7060, 131.8820) - (213.5620, 145.7380) on Layer M1

The other violations are the same overlap of the sensor on M2 to M5 (three
boxes on M5) and a Rect Only fault on M5 at the pin.

The release 1.1 abstract was first stood in for by a copy of the 1.0 abstract
with each layer's obstruction replaced by the two rectangles of 1.1
(0 0 203.634 121.81 and 0 121.81 189.634 135.81). The 1.1 abstract that
followed equals that copy rectangle for rectangle, and both gave the same
result::

    route: port joined to the sensor pin, 30.478 um of wire (M5 29.910 M6 0.152 M7 0.416), 4 vias (VIA56 VIA67)
    wire over block obstructions: none
    wire inside the block outside the notch: none
    router violations: 0
    PASS abstract_trial: sensor net routed to its pin with 30.478 um of wire on M5 M6 M7, no router violation,
    nothing of the block in the keep-out

The wire runs down the M5 track to 0.114 um above the sensor and lands on the
pin from above through M6 and M7, one track to the west. Every shape of it
below the block's top edge lies in the keep-out.

Sensor obstructions at its outline
----------------------------------

The first runs drew the stand-in's obstructions up to its outline, as the
kit's memories do. The router then reported every edge where they meet the
block's obstructions (the keep-out's west and south edges, on M1 to M5) as a
short, 11 in all, each on a box of zero area::

    violation type: Short
        srcs: inst:dpc inst:sensor
        bbox = (199.6340, 131.8100) - (199.6340, 145.8100) on Layer M1

With the obstructions 0.02 um and 0.05 um inside the outline, four Metal
Spacing faults were left on M4 and M5, whose spacing to wide metal is
0.072 um. With 0.072 um, which the stand-in now keeps, none are left.
``SENSOR_INSET=0 make abstract-trial`` repeats the run with the obstructions at
the outline. The obstructions of an abstract stand for metal that may lie
anywhere up to its edge, so the router cannot tell these edges from a real
short. The block's own wires keep clear of the keep-out's blockage, and the
layout check of release 1.0 found no supply or signal shape in it.

Telling the chip's tools about the footprint
--------------------------------------------

The kit's technology LEF has no OVERLAP layer, so the abstract's footprint
stays the full 203.634 x 135.810 um rectangle, and the keep-out is only a gap
in its obstructions. The chip's tools must therefore be told the following:

- The placement check fails on every abstract, with one marker: the sensor
  overlapping the block, over exactly the keep-out (189.634, 121.810) to
  (203.634, 135.810) in the block's coordinates. Both instances must be fixed
  before any placement step, and this one overlap, of this pair and this box,
  must be allowed or waived in the chip's placement checks. Any other overlap
  of the block's outline is still an error.
- The sensor's abstract must keep its obstructions at least 0.072 um inside
  its outline along the keep-out's west and south edges, on every layer that
  both obstruct, or the router's shorts on those edges must be waived as
  well.
- The router needs nothing more. It takes the obstructions, which in release
  1.1 leave the keep-out open on every layer.

Runtime and tests
-----------------

A run takes about 2 s with a passing abstract (0.4 s for the layout script,
the rest for the picture) and about 5 s with the release 1.0 abstract, where
the router goes on trying to clear its violations. Three of the project's
check tests (``make test-checks``) run the target on a sample of the abstract in the 1.1
form, on the same sample with each layer's obstructions filled over the whole
outline (the 1.0 form), and on a missing abstract. They pass, fail and fail as
not run, in 6 s together. Given ``TRIAL_ABSTRACT``, the same tests fill the
obstructions of that abstract instead, and they passed on the release 1.1
abstract.

Not checked
-----------

The trial uses a stand-in for the sensor, without its supply or any wiring
from the east, and does not merge GDS or run the chip's DRC on the corner.

Top level: repeaters along the free rectangles, and a taller south band
=====================================================================

These runs took ``cre_top`` from its floorplan through global route, outside ``make``, in a
folder of their own with copies of the partitions' views (the routed leaf, the spine's third
pass). Each run below changed one thing that the one before showed. Overflow figures come from
a global route with five congestion iterations on the same clock-tree database, with its
congestion report read by location and net name; the flow's own stage runs up to 50 more.

Why nets crossed the partitions
-------------------------------

The partitions own M1 to M6 over their outlines, M7 is vertical and M8 and M9 carry power, so the
top has no horizontal layer over a partition. The first trial (runs/12_top_trial.rst) left 28,227
overflows, every one inside a partition, on nets whose only legal path runs through a band.

flow/scripts/corridors.tcl now splits such nets. It divides the free area into rectangles (south
and north bands, west and east strips, four channels, the space under the spine), finds every net
whose bounding box overlaps a partition, takes the shortest path through the rectangles from the
driver's to each load's, and puts a repeater at each junction on the way. The top's clock gets
one BUFx12 tap for each rectangle's clock pins and a trunk through the same junctions, and the
tree builder builds only below the taps and clock gates (``-clk_nets``); the balance loop then
brings each partition and each tap to within half a delay buffer of the latest group.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Five-iteration global route
     - What the report showed
   * - A
     - repeaters (BUFx4) on crossing nets, region clock taps; south band 8.64 um
     - 51,186 overflows, all inside leaves 0 and 1 below y = 60 um
     - the south band under leaves 0 and 1 was full: the ingress registers, their output
       inverters, input buffers and 3,633 hold cells (the ingress inputs have a minimum delay of
       0 against a mean arrival near 490 ps); cells spilled into the channels' mouths, and 616
       nets crossed x = 89 um inside the band, against about 360 horizontal tracks
   * - B
     - south band 17.28 um (die 185.76 um high), monitor keep-out moved up with the spine
     - 133 overflows, at the top of the channel between leaf 1 and the spine
     - the placer's own timing repairs had left buffers of leaf 0's forward bus down that
       channel, so each wire went up and down it twice
   * - C
     - the placer keeps none of its repairs at the top; repeaters are BUFx8 and their nets
       are left alone by repair
     - 11,087 overflows, in the channels beside the spine
     - leaf 0's forward wires had passed as clean, since a two-pin net with one clean L route
       was accepted (up the channel and along the band's lower edge); the placement repair
       buffered them along a straight line across leaf 1, legalization put the buffers in the
       channels beside the spine, and only then were they split
   * - D
     - a net is clean only when its bounding box misses every partition
     - 0 overflows; the flow's stage ended with none at +12.9 ps setup and +2.3 ps hold
     -

Run D in figures
----------------

- Global placement: 743 nets took 968 repeaters; after the placement repair none crossed.
- Placement: +74.5 ps setup; 6,601 logic cells and 5,175 buffers.
- Clock tree: taps in the south band (60 clock pins: 16 ingress clock gates and 44 flops), the
  north band (16), the channels and under the spine. Before the balance loop the south tap's
  registers arrived at 496.0 ps at SS and the partitions' at 398.0 to 407.7 ps; after it, every
  group lay between 487.5 and 507.5 ps. Hold repair added 3,869 instances. The stage ended at
  +30.5 ps setup and +5.0 ps hold.
- Global route: no overflow on any layer, +12.9 ps setup, +2.3 ps hold, 430,165 of 3,578,364
  resources used.

Open
----

- The south tap sets the latency of the whole chip (496 ps against the partitions' 398 ps), so
  every partition carries about 100 ps of delay buffers and more OCV on its clock. Taps fed down
  the nearer channels would shorten it; this was not tried.
- These runs used the spine's third-pass views. The make-built top that follows reads the fourth.

The make-built top and its sign-off
-----------------------------------

The flow of commit ``741f0d1`` then built the top with ``make final-cre_top`` (FLOW_THREADS=8,
the partitions' final views taken as they stood: the routed leaf and the spine's fourth pass).
Detailed routing ended with no violation in 13 minutes. The finishing stage read +11.4 ps setup
and -15.5 ps hold after extraction; its clock round put a BUFx8 on each clock net with a load
over 60 ps and left +2.2 ps and -36.2 ps once extracted again; the hold round found 69
endpoints, added 65 buffers, and the stage ended at +1.0 ps setup and +2.1 ps hold.

Two faults of the earlier make-built pass (the flow of ``10c8ff3``) were mended before it:

- corridors.tcl left the name ``ing_credit[0]`` on the net that fed a repeater, while the port
  itself had moved to the repeater's output net. The written netlist joined the two, and the
  loop failed structure, equiv, rtl, gatesim, power and IR. Names now change places.
- The scan enable's net inside one band had been kept from repair like the few-load repeater
  nets, and had 4 ns of slew; only nets of eight loads or fewer are kept now.

The GDS rule replaced the platform's ADDITIONAL_LEFS, which carries the RVT and SLVT cells'
LEFs, so KLayout placed those cells as empty boxes, and every flipped row one row off: sign-off's
drc and lvs found 18,340 cells away from their places and thousands of front-end markers. The
rule now names those LEFs; only the GDS was streamed again.

``signoff run`` (runs/signoff/cre_top.txt): 23 checks pass, among them drc, lvs, equiv, rtl,
gatesim, crossings, structure, mutants and coverage. Open:

- ``electrical``: 402 pins over 120 ps at SS, worst ``corridor_861/A`` at 1.359 ns, on
  repeater nets that repair may not touch.
- ``slack``: setup -0.126 ps on one func path, ``scan_in[23]`` to ``u_leaf3/scan_in[2]``.
- ``clocks``: port-register skew 109.1 ps at SS (limit 50): the ingress ports' ungated
  registers arrive about 110 ps before the registers behind their clock gates.
- ``power`` and ``ir`` stop: the locked ``power.macro_mw`` names the register file, which the
  top holds only inside its partitions.
- ``levels``: the spine's report says FAIL.

The project's own scripts on this layout: scan shift through all 25 chains passes,
scripts/check_layout.py passes, scripts/check_clock_slew.py fails with 63 readings over 70 ps
(the clock trunk has repeaters only at the junctions, up to 150 um apart). Flat timing and the
IR split were not run.

A trial of a leaf-net balance after the tree (a BUFx4 ahead of each clock leaf net whose
registers arrive over 20 ps before the mean, repeated until none does) on run D's placement took
the spread of the top's register arrivals at SS to 472 to 524 ps around a mean of 500.7 ps, with
placement parasitics. It is not yet in the flow.

runs/img/cre_top_final.png is this layout with its wires: leaf 0's and leaf 3's forward buses
run up their outer channels and along the north band.

In that run the finishing stage labelled its hold round with an instance's number
(``REPAIR cre_top hold19157 buffers 65``, and a report ``5_4_hold19157_drc.rpt``), since a loop
inside the round reused the round's name variable; the label was mended after the run, with no
other change to the stage.

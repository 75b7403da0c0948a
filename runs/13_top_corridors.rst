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

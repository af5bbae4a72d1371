==========================================
r05: top power grid on the first floorplan
==========================================

The first floorplan of the top placed the four slices 2x2 on a die of 3,333.6
by 2,778.3 um, with a 33.12 um gap between the west and east slices and a
359.1 um spine. The top's logic came out at 30,904 cells without buffers,
about twice its 14,000-cell estimate.

::

   [INFO IFP-0103] Total instances area:           8582426.550 um^2
   [INFO IFP-0104] Effective utilization:                0.954

The utilization counts the four slices as instances. Outside them and the four
top SRAMs the spine cells take about 60% of the free area. The power grid stage
then stopped with PDN-0179 on a strip of rows about 15 um tall between the
spine's SRAMs and the north slices, so the top was not placed in this run.

views_02: hand-off views of both revisions
==========================================

``make views-reva`` and ``make views-revb`` wrote the views of the signoff_08 and signoff_09 layouts and
checked each against its layout, the port table, the final netlist, the limits and its sign-off run
(``build/signoff_full`` and ``build/signoff_revb``, each checked to have timed the same final DEF)::

   LEF 2309.2 x 1759.84 um, 122 signal pins (101 on met3, 21 on met4), VDD 8 straps, VSS 8 straps
   Liberty .../psd_engine_ss_100C_1v60.lib: 239 arcs on the ports, clock insertion 2.94402 ns at 1.6 V,
     234 port checks against sign-off, differences -0.144 to +0.412 ns
   SDC func build/revb/views/sdc/psd_engine_func.sdc: clocks clk, 1 reference instances, in 6.7 ns, out 7.3 ns
   PASS views

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A
     - Rev B
   * - LEF pins
     - 122, drive pins south of the frontage's middle
     - 122, the 33 drive pins mirrored north, every other pin as rev A
   * - clock insertion in the models, ss / tt / ff
     - 2.944 / 1.646 / 1.092 ns
     - 2.944 / 1.647 / 1.092 ns
   * - port checks against sign-off, slow corner
     - 234, -0.181 to +0.412 ns
     - 234, -0.144 to +0.412 ns
   * - netlist instances
     - 36,316 (the antenna diodes kept)
     - 36,377
   * - func budgets in the mode SDC
     - 5.3 ns in, 6.0 ns out
     - 6.7 ns in, 7.3 ns out

The check was seen to fail on a view with one fault each: a rev B LEF with ``drv_data[5]`` back in its
rev A slot, a fast Liberty with the setup arc of ``in_data[7]`` lowered by 0.3 ns (-0.283 ns outside
-0.050 to +0.206), a rev A netlist with one cell removed, and good views against a sign-off run of an
older layout (``the run did not time build/psd_engine/final/psd_engine.def as it stands now``).

The port checks allow a model to be pessimistic by up to about 0.4 ns at the slow corner, the clock
pessimism removal and the outside driver's load delay that the models leave out, and to be optimistic by
at most 50 ps. Not checked: flat timing of the netlist and SPEF in a top, the LEF against the GDS, and a
timing model of the shift mode, which the views do not carry.

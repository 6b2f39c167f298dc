a01: acceptance trial of the hand-off folder
============================================

``make acceptance`` read the hand-off folder of run r17 (``make handoff`` on the signed-off ECO database)
and the kit alone, as the top-level owner would. ``make acceptance-test`` then fed it two bad copies of the
folder. Both were run on commit eecbd2a.

The physical part placed the abstract as the only instance of a top of its own and checked it against the
pin order file, the supply straps, the layers and the GDS::

    south   94 pins in the listed order check
    north   60 pins in the listed order check
    VDD 42 M7 straps
    VSS 42 M7 straps
    layers drawn: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP
    LEF      0.000    0.000  228.960  118.800
    GDS      0.000    0.000  228.960  118.800   (layer 235/0)

The GDS outline is the cell's shape on the die-area layer (235/0 in the kit's layer map), because the
boundary layer is drawn only by the standard cells.

The timing part timed each port group through each Liberty model under the hand-off SDC of its mode, with
the model as the only instance of a top whose ports have the block's names, and timed the routed netlist
flat with its SPEF under the same SDC. The model has no inner pins, so a port delay that the SDC counts
from a port register's clock pin is counted in the model session from the midpoint of that register's
early and late clock arrival in the flat session. The tolerance of a group is half of the largest spread
between those arrivals among its reference registers, which flat timing uses and the model cannot, plus
5 ps for the port wire that the model holds as one lumped load (about 2.6 fF behind a BUFx4 at 1.9 ps/fF;
``frame_strobe``, the longest port wire, shows about 4 ps). Table interpolation adds under 0.1 ps, as the
converter lanes, which have no reference register, show. All 60 groups pass:

::

    Worst slack of each port group in ps: flat netlist with SPEF against the Liberty model.
    A difference is model less flat; a group passes when both differences are within its tolerance.

    mode  corner group         setup_flat setup_model     diff hold_flat hold_model     diff    tol  result
    func  slow   rx_data0 rise    250.63    250.61    -0.02    250.46    250.43    -0.03   5.00  pass
    func  slow   rx_data0 fall    248.62    248.59    -0.03    226.57    226.56    -0.01   5.00  pass
    func  slow   rx_data1 rise    250.02     250.0    -0.02    250.62     250.6    -0.02   5.00  pass
    func  slow   rx_data1 fall    248.52     248.5    -0.02    226.53    226.52    -0.01   5.00  pass
    func  slow   rx_data2 rise    250.42     250.4    -0.02    250.65    250.63    -0.02   5.00  pass
    func  slow   rx_data2 fall    248.77    248.75    -0.02     226.4    226.39    -0.01   5.00  pass
    func  slow   rx_data3 rise    250.68    250.66    -0.02     251.1    251.08    -0.02   5.00  pass
    func  slow   rx_data3 fall    248.71    248.68    -0.03     227.0    226.98    -0.02   5.00  pass
    func  slow   beam             136.66    146.01     9.35    126.01    137.21    11.20  23.38  pass
    func  slow   frame_strobe     273.96    291.05    17.09     68.35     87.46    19.11  23.38  pass
    func  slow   ring_in         1481.84   1491.07     9.23     54.88     62.46     7.58  13.45  pass
    func  slow   ring_out         1827.5   1826.93    -0.57    142.32    144.39     2.07  13.45  pass
    func  slow   scan_in           78.81     96.93    18.12      44.6     63.73    19.13  23.38  pass
    func  slow   scan_out         423.06    433.09    10.03    131.79    132.33     0.54  23.38  pass
    func  slow   resets           667.38    666.81    -0.57         -         -        -   5.00  pass
    func  fast   rx_data0 rise    256.33    256.31    -0.02    267.18    267.17    -0.01   5.00  pass
    func  fast   rx_data0 fall    255.98    255.97    -0.01    259.05    259.04    -0.01   5.00  pass
    func  fast   rx_data1 rise    255.96    255.95    -0.01    267.41     267.4    -0.01   5.00  pass
    func  fast   rx_data1 fall    255.86    255.85    -0.01    259.16    259.14    -0.02   5.00  pass
    func  fast   rx_data2 rise    256.13    256.11    -0.02    267.13    267.12    -0.01   5.00  pass
    func  fast   rx_data2 fall    256.02    256.01    -0.01     258.8    258.79    -0.01   5.00  pass
    func  fast   rx_data3 rise    256.23    256.22    -0.01    267.45    267.44    -0.01   5.00  pass
    func  fast   rx_data3 fall    255.91     255.9    -0.01    259.65    259.63    -0.02   5.00  pass
    func  fast   beam             294.09     298.7     4.61     54.86     61.17     6.31  14.42  pass
    func  fast   frame_strobe     368.05    376.18     8.13     25.67     35.84    10.17  14.42  pass
    func  fast   ring_in          1805.4   1810.93     5.53     27.61     31.25     3.64   9.64  pass
    func  fast   ring_out         1976.4   1975.69    -0.71     61.56     63.48     1.92   9.64  pass
    func  fast   scan_in           152.3    161.44     9.14     10.96     20.13     9.17  14.42  pass
    func  fast   scan_out         549.65    554.46     4.81     55.76     62.01     6.25  14.42  pass
    func  fast   resets           780.16    779.75    -0.41         -         -        -   5.00  pass
    shift slow   rx_data0 rise   2816.58   2826.95    10.37     63.73      74.1    10.37  15.39  pass
    shift slow   rx_data0 fall         -         -        -         -         -        -  15.39  pass
    shift slow   rx_data1 rise   2814.71   2825.44    10.73     64.45     75.17    10.72  15.75  pass
    shift slow   rx_data1 fall         -         -        -         -         -        -  15.75  pass
    shift slow   rx_data2 rise   2816.99   2827.49    10.50     63.06     73.55    10.49  15.51  pass
    shift slow   rx_data2 fall         -         -        -         -         -        -  15.51  pass
    shift slow   rx_data3 rise   2817.73   2828.26    10.53     62.97     73.49    10.52  15.54  pass
    shift slow   rx_data3 fall         -         -        -         -         -        -  15.54  pass
    shift slow   beam            7647.77   7657.12     9.35    126.01    137.21    11.20  23.38  pass
    shift slow   frame_strobe    7785.14   7802.22    17.08     68.35     87.47    19.12  23.38  pass
    shift slow   ring_in         7281.84   7291.08     9.24     54.88     62.46     7.58  13.45  pass
    shift slow   ring_out         7627.5   7626.94    -0.56    142.32    144.39     2.07  13.45  pass
    shift slow   scan_in         2703.89   2712.65     8.76      44.6     63.73    19.13  23.38  pass
    shift slow   scan_out        7637.52   7636.98    -0.54    131.79    132.33     0.54  23.38  pass
    shift slow   resets          9762.44   9762.11    -0.33         -         -        -   5.00  pass
    shift fast   rx_data0 rise   2877.73   2883.22     5.49     34.76     40.26     5.50  10.52  pass
    shift fast   rx_data0 fall         -         -        -         -         -        -  10.52  pass
    shift fast   rx_data1 rise    2875.3   2881.14     5.84     36.38     42.22     5.84  10.85  pass
    shift fast   rx_data1 fall         -         -        -         -         -        -  10.85  pass
    shift fast   rx_data2 rise   2877.43    2883.1     5.67     34.47     40.14     5.67  10.69  pass
    shift fast   rx_data2 fall         -         -        -         -         -        -  10.69  pass
    shift fast   rx_data3 rise   2877.31   2882.98     5.67     35.02     40.69     5.67  10.68  pass
    shift fast   rx_data3 fall         -         -        -         -         -        -  10.68  pass
    shift fast   beam             7805.2   7809.81     4.61     54.86     61.17     6.31  14.42  pass
    shift fast   frame_strobe     7879.2   7887.33     8.13     25.67     35.84    10.17  14.42  pass
    shift fast   ring_in          7605.4   7610.94     5.54     27.61     31.25     3.64   9.64  pass
    shift fast   ring_out         7776.4   7775.69    -0.71     61.56     63.48     1.92   9.64  pass
    shift fast   scan_in         2817.94   2821.99     4.05     10.96     20.13     9.17  14.42  pass
    shift fast   scan_out        7777.93   7777.23    -0.70     55.76     62.01     6.25  14.42  pass
    shift fast   resets           9881.8   9881.59    -0.21         -         -        -   5.00  pass

    ACCEPTANCE TIMING PASS

Slacks are in ps, and a difference is the model's less flat. The falling-edge groups of the converter
lanes have no path in shift mode, where only rising-edge flops shift. The closest groups are
``frame_strobe`` and ``scan_in`` at SS, where the models read up to 19 ps more slack than flat timing
against a tolerance of 23 ps. The integration notes tell the owner to keep that margin there.

Bad inputs, each of which must fail the trial for its own reason alone::

    LEF with beam_data[5] moved 3 um east:
        LEF FAIL: beam_data[6] (modem) lies at ... not past beam_data[5]   (timing passes)
    func SS model with the clock-to-output tables of beam_valid scaled by 1.2:
        func  slow   beam   136.66  87.56  -49.10  ...  FAIL              (only this row, LEF passes)

Findings in the views, from the trial's first runs on the copy of run r11's folder:

- The reset pins read 66 to 183 ps more setup slack in the models than flat. Their bound in the SDC is a
  maximum delay without clock latency, while a model's check arc counts from the clock pin and so held
  the synchronizers' clock latency. flow/views.tcl now writes the reset pins' groups from a second model
  in which those 24 registers have an ideal clock. After the fix they agree within 0.7 ps.
- The hand-off SDC names six inner register clock pins as references, which no model has. This is not
  mended in the views, because one SDC serves both corners. The integration notes give each reference
  register's clock latency for a top that budgets by hand.

Not checked: the trial times ports only. It reads no macro GDS, since the kit has none, and does not run
DRC on the abstract in a top.

Views against flat timing, release 1.0
======================================

Before any change to the views, each level's timing view was compared with
flat timing of the same level, port group by port group, at SS, TT and FF and
in both modes that the die times (``func`` and ``shift``). The inputs are the
release 1.0 hand-off set, made by ``make handoff`` in the clean clone of
commit ``aae738a`` that signed release 1.0 off: the netlists, the sign-off
extraction of each level (the ``*_slow``, ``*_typical`` and ``*_fast.spef``
files), the views, and the stand-alone SDCs of each mode and corner, which
carry the port budgets with the layout's clock arrivals written in.

How it was timed
----------------

``checks/view_accuracy.py`` runs two sessions of the place-and-route tool's
timer for each level, mode and corner, both reading the same stand-alone SDC,
so that budgets, port drivers, loads, uncertainty and derates are the same on
both sides:

- flat: the level's netlist with its extraction; for ``pim_channel`` every
  partition copy is the partition's netlist with the partition's extraction
  (``read_spef -path``), not its view;
- view: one instance of the level's Liberty view in a wrapper whose ports
  carry the same names.

A third pair times ``pim_channel`` flat against ``pim_channel`` with every
partition copy as the partition's view, on the partition's pin groups: the
nesting that the top's sign-off uses. Each line gives the worst slack from an
input group or to an output group. The difference is view less flat: a
positive figure reads better in the view than in flat timing. The bar of
release 1.0.1: no difference above zero, none below -15 ps.

The command for this table, on the 1.0 set and with no guard band::

    make view-accuracy HANDOFF_DIR=<clean clone of aae738a>/build/handoff \
        VIEW_ACCURACY_GUARD= VIEW_ACCURACY_DIR=build/va_10

(the target came with the mend; the sessions and the table are the same
scripts, ``checks/view_accuracy.py`` and ``checks/view_accuracy.tcl``, as
committed with this record).

Summary
-------

.. list-table::
   :header-rows: 1

   * - Comparison
     - setup, view less flat (ps)
     - hold, view less flat (ps)
   * - ``pim_bank_pair`` view against the partition flat
     - -14.6 (``rd`` SS) to +0.013 (``scan_out`` FF)
     - -0.9 (``wb`` FF) to +3.4 (``rd`` SS)
   * - ``pim_channel`` view against the top flat
     - -24.6 (``bank_rd`` SS) to +9.3 (``scan_out`` FF)
     - -10.6 (``bank_wb`` SS) to +12.7 (``bank_rd`` SS)
   * - ``pim_bank_pair`` views inside the top, against the top flat
     - -15.1 (``rd`` shift SS) to +0.1 (``scan_out`` FF)
     - -0.9 (``wb`` TT) to +2.6 (``scan_out`` SS)

128 of the 150 lines fail the bar, 8 of them by reading more than 15 ps
worse (``bank_rd`` setup at every corner and mode of the top's view, and
``rd`` setup at SS, both modes, with the partitions as views inside the top). Shift reads as func on every hold line, and on the
setup lines up to 0.01 ps, because the views are written in ``func`` and the
shift SDCs differ only in the period and the scan enable.

The optimism of record 08
-------------------------

Record 08 of the top read the partition's view 13.6 ps better on hold into
the bank read and scan inputs. Under the same budgets the partition's views
inside the top read hold at most 2.6 ps better (``scan_out`` SS), and on
``rd`` 1.3, 2.1 and 1.7 ps better at SS, TT and FF (FF: flat +19.0 ps, nested
view +20.7 ps). The rest came from the
comparison: record 08 read the top's own SDC in both sessions, whose budgets
count from the register nearest the mean clock arrival. Flat, that mean takes
in the partitions' 30,000 registers; with the partitions as views it counts
the top's 2,092 alone. The reference arrival moved from 286.1 ps to 295.5 ps
at FF (``bank_wb`` hold path, ``u_readout.east_data[181]`` against the flat
reference), so the budgets themselves differed by about 9 ps between the two
sessions. The stand-alone SDCs fix the budgets, which is what the die sees.

Table
-----

::

    pim_bank_pair                func  SS     rd         input     137.124    122.494 -14.630     40.780     44.171  +3.391  hold +3.391 better
    pim_bank_pair                func  SS     wb         output    184.177    174.878  -9.299    126.581    126.528  -0.053  pass
    pim_bank_pair                func  SS     bc         input      98.369     95.804  -2.565     69.872     70.862  +0.990  hold +0.990 better
    pim_bank_pair                func  SS     sel        input      97.945     95.406  -2.539     82.165     83.219  +1.054  hold +1.054 better
    pim_bank_pair                func  SS     ro         output    209.213    205.227  -3.986    103.525    104.684  +1.159  hold +1.159 better
    pim_bank_pair                func  SS     rst_n      input     131.514    130.881  -0.633     84.525     85.690  +1.165  hold +1.165 better
    pim_bank_pair                func  SS     scan_in    input     125.734    125.659  -0.075     67.702     70.117  +2.415  hold +2.415 better
    pim_bank_pair                func  SS     scan_out   output    223.425    220.981  -2.444    124.998    126.653  +1.655  hold +1.655 better
    pim_bank_pair                func  TT     rd         input     247.064    236.906 -10.158     24.691     26.892  +2.201  hold +2.201 better
    pim_bank_pair                func  TT     wb         output    288.842    283.630  -5.212     81.382     80.641  -0.741  pass
    pim_bank_pair                func  TT     bc         input     176.785    174.213  -2.572     40.247     41.747  +1.500  hold +1.500 better
    pim_bank_pair                func  TT     sel        input     176.512    173.958  -2.554     44.080     45.578  +1.498  hold +1.498 better
    pim_bank_pair                func  TT     ro         output    271.102    269.278  -1.824     68.882     68.931  +0.049  hold +0.049 better
    pim_bank_pair                func  TT     rst_n      input     209.133    208.198  -0.935     48.479     49.751  +1.272  hold +1.272 better
    pim_bank_pair                func  TT     scan_in    input     203.791    203.037  -0.754     39.944     42.068  +2.124  hold +2.124 better
    pim_bank_pair                func  TT     scan_out   output    282.170    281.392  -0.778     82.973     83.213  +0.240  hold +0.240 better
    pim_bank_pair                func  FF     rd         input     304.955    296.984  -7.971     14.713     16.563  +1.850  hold +1.850 better
    pim_bank_pair                func  FF     wb         output    348.246    344.506  -3.740     56.024     55.107  -0.917  pass
    pim_bank_pair                func  FF     bc         input     218.506    216.529  -1.977     21.936     23.343  +1.407  hold +1.407 better
    pim_bank_pair                func  FF     sel        input     218.341    216.370  -1.971     24.675     26.089  +1.414  hold +1.414 better
    pim_bank_pair                func  FF     ro         output    306.279    305.654  -0.625     49.183     48.736  -0.447  pass
    pim_bank_pair                func  FF     rst_n      input     246.270    244.891  -1.379     27.673     28.929  +1.256  hold +1.256 better
    pim_bank_pair                func  FF     scan_in    input     244.122    243.026  -1.096     22.271     24.104  +1.833  hold +1.833 better
    pim_bank_pair                func  FF     scan_out   output    315.362    315.374  +0.012     58.795     58.360  -0.435  setup +0.012 better
    pim_bank_pair                shift SS     rd         input    4609.125   4594.494 -14.631     40.780     44.171  +3.391  hold +3.391 better
    pim_bank_pair                shift SS     wb         output   4656.177   4646.878  -9.299    126.581    126.528  -0.053  pass
    pim_bank_pair                shift SS     bc         input    4723.370   4720.805  -2.565     69.872     70.862  +0.990  hold +0.990 better
    pim_bank_pair                shift SS     sel        input    4722.945   4720.406  -2.539     82.165     83.219  +1.054  hold +1.054 better
    pim_bank_pair                shift SS     ro         output   4787.213   4783.227  -3.986    103.525    104.684  +1.159  hold +1.159 better
    pim_bank_pair                shift SS     rst_n      input    4756.514   4755.880  -0.634     84.525     85.690  +1.165  hold +1.165 better
    pim_bank_pair                shift SS     scan_in    input    4750.734   4750.659  -0.075     67.702     70.117  +2.415  hold +2.415 better
    pim_bank_pair                shift SS     scan_out   output   4801.425   4798.981  -2.444    124.998    126.653  +1.655  hold +1.655 better
    pim_bank_pair                shift TT     rd         input    4719.064   4708.907 -10.157     24.691     26.892  +2.201  hold +2.201 better
    pim_bank_pair                shift TT     wb         output   4760.842   4755.630  -5.212     81.382     80.641  -0.741  pass
    pim_bank_pair                shift TT     bc         input    4801.785   4799.213  -2.572     40.247     41.747  +1.500  hold +1.500 better
    pim_bank_pair                shift TT     sel        input    4801.512   4798.959  -2.553     44.080     45.578  +1.498  hold +1.498 better
    pim_bank_pair                shift TT     ro         output   4849.102   4847.278  -1.824     68.882     68.931  +0.049  hold +0.049 better
    pim_bank_pair                shift TT     rst_n      input    4834.133   4833.198  -0.935     48.479     49.751  +1.272  hold +1.272 better
    pim_bank_pair                shift TT     scan_in    input    4828.792   4828.037  -0.755     39.944     42.068  +2.124  hold +2.124 better
    pim_bank_pair                shift TT     scan_out   output   4860.170   4859.392  -0.778     82.973     83.213  +0.240  hold +0.240 better
    pim_bank_pair                shift FF     rd         input    4776.955   4768.983  -7.972     14.713     16.563  +1.850  hold +1.850 better
    pim_bank_pair                shift FF     wb         output   4820.247   4816.506  -3.741     56.024     55.107  -0.917  pass
    pim_bank_pair                shift FF     bc         input    4843.505   4841.528  -1.977     21.936     23.343  +1.407  hold +1.407 better
    pim_bank_pair                shift FF     sel        input    4843.340   4841.370  -1.970     24.675     26.089  +1.414  hold +1.414 better
    pim_bank_pair                shift FF     ro         output   4884.279   4883.654  -0.625     49.183     48.736  -0.447  pass
    pim_bank_pair                shift FF     rst_n      input    4871.269   4869.891  -1.378     27.673     28.929  +1.256  hold +1.256 better
    pim_bank_pair                shift FF     scan_in    input    4869.122   4868.025  -1.097     22.270     24.104  +1.834  hold +1.834 better
    pim_bank_pair                shift FF     scan_out   output   4893.361   4893.374  +0.013     58.795     58.360  -0.435  setup +0.013 better
    pim_channel                  func  SS     bank_rd    input     112.951     88.386 -24.565     58.776     71.450 +12.674  setup -24.565 past the bar; hold +12.674 better
    pim_channel                  func  SS     bank_wb    output    186.133    187.398  +1.265    137.243    126.649 -10.594  setup +1.265 better
    pim_channel                  func  SS     gdb_wr     input     112.040    106.789  -5.251     69.560     80.949 +11.389  hold +11.389 better
    pim_channel                  func  SS     gdb_rd     output    233.417    242.304  +8.887    111.257    101.852  -9.405  setup +8.887 better
    pim_channel                  func  SS     cmd        input     142.982    133.115  -9.867     75.490     85.738 +10.248  hold +10.248 better
    pim_channel                  func  SS     ring_in    input    4854.170   4854.269  +0.099     31.476     30.871  -0.605  setup +0.099 better
    pim_channel                  func  SS     ring_out   output   4741.572   4736.271  -5.301    112.709    114.121  +1.412  hold +1.412 better
    pim_channel                  func  SS     scan_in    input     101.370     87.326 -14.044     41.794     41.489  -0.305  pass
    pim_channel                  func  SS     scan_out   output    167.470    175.632  +8.162    100.582     91.860  -8.722  setup +8.162 better
    pim_channel                  func  TT     bank_rd    input     234.456    215.796 -18.660     32.609     44.967 +12.358  setup -18.660 past the bar; hold +12.358 better
    pim_channel                  func  TT     bank_wb    output    304.671    309.703  +5.032     84.730     74.379 -10.351  setup +5.032 better
    pim_channel                  func  TT     gdb_wr     input     210.792    205.107  -5.685     36.429     46.496 +10.067  hold +10.067 better
    pim_channel                  func  TT     gdb_rd     output    305.741    313.083  +7.342     72.213     64.245  -7.968  setup +7.342 better
    pim_channel                  func  TT     cmd        input     237.539    229.241  -8.298     43.090     50.131  +7.041  hold +7.041 better
    pim_channel                  func  TT     ring_in    input    4891.020   4891.229  +0.209     16.058     15.646  -0.412  setup +0.209 better
    pim_channel                  func  TT     ring_out   output   4816.694   4813.628  -3.066     73.578     74.454  +0.876  hold +0.876 better
    pim_channel                  func  TT     scan_in    input     209.344    197.516 -11.828     22.943     22.751  -0.192  pass
    pim_channel                  func  TT     scan_out   output    263.454    272.703  +9.249     68.468     60.888  -7.580  setup +9.249 better
    pim_channel                  func  FF     bank_rd    input     299.743    276.913 -22.830     19.001     30.595 +11.594  setup -22.830 past the bar; hold +11.594 better
    pim_channel                  func  FF     bank_wb    output    370.024    375.453  +5.429     54.752     45.238  -9.514  setup +5.429 better
    pim_channel                  func  FF     gdb_wr     input     266.453    260.460  -5.993     17.238     27.003  +9.765  hold +9.765 better
    pim_channel                  func  FF     gdb_rd     output    344.090    351.743  +7.653     49.540     41.910  -7.630  setup +7.653 better
    pim_channel                  func  FF     cmd        input     289.417    281.661  -7.756     25.101     32.420  +7.319  hold +7.319 better
    pim_channel                  func  FF     ring_in    input    4911.667   4911.762  +0.095     10.520     10.132  -0.388  setup +0.095 better
    pim_channel                  func  FF     ring_out   output   4857.691   4855.672  -2.019     51.134     51.717  +0.583  hold +0.583 better
    pim_channel                  func  FF     scan_in    input     271.156    260.787 -10.369     12.666     12.510  -0.156  pass
    pim_channel                  func  FF     scan_out   output    316.405    325.674  +9.269     48.655     42.608  -6.047  setup +9.269 better
    pim_channel                  shift SS     bank_rd    input    4549.951   4525.387 -24.564     58.776     71.450 +12.674  setup -24.564 past the bar; hold +12.674 better
    pim_channel                  shift SS     bank_wb    output   4623.133   4624.398  +1.265    137.243    126.649 -10.594  setup +1.265 better
    pim_channel                  shift SS     gdb_wr     input    4644.040   4638.789  -5.251     69.560     80.949 +11.389  hold +11.389 better
    pim_channel                  shift SS     gdb_rd     output   4765.417   4774.304  +8.887    111.257    101.852  -9.405  setup +8.887 better
    pim_channel                  shift SS     cmd        input    4674.982   4665.116  -9.866     75.490     85.738 +10.248  hold +10.248 better
    pim_channel                  shift SS     ring_in    input    4854.170   4854.269  +0.099     31.476     30.871  -0.605  setup +0.099 better
    pim_channel                  shift SS     ring_out   output   4741.572   4736.271  -5.301    112.709    114.121  +1.412  hold +1.412 better
    pim_channel                  shift SS     scan_in    input    4633.371   4619.326 -14.045     41.794     41.489  -0.305  pass
    pim_channel                  shift SS     scan_out   output   4699.470   4707.631  +8.161    100.582     91.860  -8.722  setup +8.161 better
    pim_channel                  shift TT     bank_rd    input    4671.456   4652.796 -18.660     32.609     44.967 +12.358  setup -18.660 past the bar; hold +12.358 better
    pim_channel                  shift TT     bank_wb    output   4741.671   4746.703  +5.032     84.730     74.379 -10.351  setup +5.032 better
    pim_channel                  shift TT     gdb_wr     input    4742.792   4737.107  -5.685     36.429     46.496 +10.067  hold +10.067 better
    pim_channel                  shift TT     gdb_rd     output   4837.740   4845.083  +7.343     72.213     64.245  -7.968  setup +7.343 better
    pim_channel                  shift TT     cmd        input    4769.539   4761.241  -8.298     43.090     50.131  +7.041  hold +7.041 better
    pim_channel                  shift TT     ring_in    input    4891.020   4891.229  +0.209     16.058     15.646  -0.412  setup +0.209 better
    pim_channel                  shift TT     ring_out   output   4816.694   4813.628  -3.066     73.578     74.454  +0.876  hold +0.876 better
    pim_channel                  shift TT     scan_in    input    4741.343   4729.516 -11.827     22.943     22.751  -0.192  pass
    pim_channel                  shift TT     scan_out   output   4795.454   4804.703  +9.249     68.468     60.888  -7.580  setup +9.249 better
    pim_channel                  shift FF     bank_rd    input    4736.744   4713.914 -22.830     19.001     30.595 +11.594  setup -22.830 past the bar; hold +11.594 better
    pim_channel                  shift FF     bank_wb    output   4807.023   4812.453  +5.430     54.752     45.238  -9.514  setup +5.430 better
    pim_channel                  shift FF     gdb_wr     input    4798.453   4792.460  -5.993     17.238     27.003  +9.765  hold +9.765 better
    pim_channel                  shift FF     gdb_rd     output   4876.090   4883.743  +7.653     49.540     41.910  -7.630  setup +7.653 better
    pim_channel                  shift FF     cmd        input    4821.416   4813.661  -7.755     25.101     32.420  +7.319  hold +7.319 better
    pim_channel                  shift FF     ring_in    input    4911.667   4911.762  +0.095     10.520     10.132  -0.388  setup +0.095 better
    pim_channel                  shift FF     ring_out   output   4857.691   4855.672  -2.019     51.134     51.717  +0.583  hold +0.583 better
    pim_channel                  shift FF     scan_in    input    4803.156   4792.787 -10.369     12.666     12.510  -0.156  pass
    pim_channel                  shift FF     scan_out   output   4848.405   4857.674  +9.269     48.655     42.608  -6.047  setup +9.269 better
    pim_bank_pair in pim_channel func  SS     rd         input     112.951     97.857 -15.094     58.776     60.085  +1.309  setup -15.094 past the bar; hold +1.309 better
    pim_bank_pair in pim_channel func  SS     wb         output    186.133    176.773  -9.360    137.243    137.106  -0.137  pass
    pim_bank_pair in pim_channel func  SS     bc         input     214.635    214.191  -0.444    175.266    175.677  +0.411  hold +0.411 better
    pim_bank_pair in pim_channel func  SS     sel        input     241.908    239.245  -2.663    217.690    219.003  +1.313  hold +1.313 better
    pim_bank_pair in pim_channel func  SS     ro         output    156.543    150.081  -6.462     99.879    101.423  +1.544  hold +1.544 better
    pim_bank_pair in pim_channel func  SS     rst_n      input     249.770    248.821  -0.949    262.243    262.999  +0.756  hold +0.756 better
    pim_bank_pair in pim_channel func  SS     scan_in    input     101.370     98.098  -3.272    112.115    113.758  +1.643  hold +1.643 better
    pim_bank_pair in pim_channel func  SS     scan_out   output    167.470    165.022  -2.448    154.285    156.884  +2.599  hold +2.599 better
    pim_bank_pair in pim_channel func  TT     rd         input     234.456    223.927 -10.529     32.609     34.671  +2.062  hold +2.062 better
    pim_bank_pair in pim_channel func  TT     wb         output    304.671    299.600  -5.071     84.730     83.868  -0.862  pass
    pim_bank_pair in pim_channel func  TT     bc         input     374.109    372.727  -1.382    112.256    114.029  +1.773  hold +1.773 better
    pim_bank_pair in pim_channel func  TT     sel        input     423.023    420.422  -2.601    137.083    138.753  +1.670  hold +1.670 better
    pim_bank_pair in pim_channel func  TT     ro         output    399.080    395.351  -3.729     67.933     68.320  +0.387  hold +0.387 better
    pim_bank_pair in pim_channel func  TT     rst_n      input     429.877    428.700  -1.177    176.351    177.636  +1.285  hold +1.285 better
    pim_bank_pair in pim_channel func  TT     scan_in    input     209.344    207.044  -2.300     64.765     66.439  +1.674  hold +1.674 better
    pim_bank_pair in pim_channel func  TT     scan_out   output    263.454    262.741  -0.713     99.373    100.308  +0.935  hold +0.935 better
    pim_bank_pair in pim_channel func  FF     rd         input     299.743    285.565 -14.178     19.001     20.736  +1.735  hold +1.735 better
    pim_bank_pair in pim_channel func  FF     wb         output    370.024    365.737  -4.287     54.752     53.936  -0.816  pass
    pim_bank_pair in pim_channel func  FF     bc         input     459.840    458.711  -1.129     76.885     78.563  +1.678  hold +1.678 better
    pim_bank_pair in pim_channel func  FF     sel        input     524.430    522.334  -2.096     91.639     93.165  +1.526  hold +1.526 better
    pim_bank_pair in pim_channel func  FF     ro         output    503.610    503.512  -0.098     44.155     43.850  -0.305  pass
    pim_bank_pair in pim_channel func  FF     rst_n      input     535.476    533.896  -1.580    127.796    129.062  +1.266  hold +1.266 better
    pim_bank_pair in pim_channel func  FF     scan_in    input     271.156    269.322  -1.834     37.057     38.785  +1.728  hold +1.728 better
    pim_bank_pair in pim_channel func  FF     scan_out   output    316.405    316.513  +0.108     68.368     68.074  -0.294  setup +0.108 better
    pim_bank_pair in pim_channel shift SS     rd         input    4549.951   4534.857 -15.094     58.776     60.085  +1.309  setup -15.094 past the bar; hold +1.309 better
    pim_bank_pair in pim_channel shift SS     wb         output   4623.133   4613.772  -9.361    137.243    137.106  -0.137  pass
    pim_bank_pair in pim_channel shift SS     bc         input    9276.634   9276.190  -0.444    175.266    175.677  +0.411  hold +0.411 better
    pim_bank_pair in pim_channel shift SS     sel        input    9303.908   9301.245  -2.663    217.690    219.003  +1.313  hold +1.313 better
    pim_bank_pair in pim_channel shift SS     ro         output   9218.543   9212.082  -6.461     99.879    101.423  +1.544  hold +1.544 better
    pim_bank_pair in pim_channel shift SS     rst_n      input    9311.770   9310.820  -0.950    262.243    262.999  +0.756  hold +0.756 better
    pim_bank_pair in pim_channel shift SS     scan_in    input    4633.371   4630.098  -3.273    112.115    113.758  +1.643  hold +1.643 better
    pim_bank_pair in pim_channel shift SS     scan_out   output   4699.470   4697.021  -2.449    154.285    156.884  +2.599  hold +2.599 better
    pim_bank_pair in pim_channel shift TT     rd         input    4671.456   4660.928 -10.528     32.609     34.671  +2.062  hold +2.062 better
    pim_bank_pair in pim_channel shift TT     wb         output   4741.671   4736.600  -5.071     84.730     83.868  -0.862  pass
    pim_bank_pair in pim_channel shift TT     bc         input    9436.109   9434.729  -1.380    112.256    114.029  +1.773  hold +1.773 better
    pim_bank_pair in pim_channel shift TT     sel        input    9485.023   9482.422  -2.601    137.083    138.753  +1.670  hold +1.670 better
    pim_bank_pair in pim_channel shift TT     ro         output   9461.081   9457.352  -3.729     67.933     68.320  +0.387  hold +0.387 better
    pim_bank_pair in pim_channel shift TT     rst_n      input    9491.876   9490.700  -1.176    176.351    177.636  +1.285  hold +1.285 better
    pim_bank_pair in pim_channel shift TT     scan_in    input    4741.343   4739.044  -2.299     64.765     66.439  +1.674  hold +1.674 better
    pim_bank_pair in pim_channel shift TT     scan_out   output   4795.454   4794.741  -0.713     99.373    100.308  +0.935  hold +0.935 better
    pim_bank_pair in pim_channel shift FF     rd         input    4736.744   4722.565 -14.179     19.001     20.736  +1.735  hold +1.735 better
    pim_bank_pair in pim_channel shift FF     wb         output   4807.023   4802.737  -4.286     54.752     53.936  -0.816  pass
    pim_bank_pair in pim_channel shift FF     bc         input    9521.840   9520.713  -1.127     76.885     78.563  +1.678  hold +1.678 better
    pim_bank_pair in pim_channel shift FF     sel        input    9586.430   9584.334  -2.096     91.639     93.165  +1.526  hold +1.526 better
    pim_bank_pair in pim_channel shift FF     ro         output   9565.609   9565.512  -0.097     44.155     43.850  -0.305  pass
    pim_bank_pair in pim_channel shift FF     rst_n      input    9597.476   9595.896  -1.580    127.796    129.062  +1.266  hold +1.266 better
    pim_bank_pair in pim_channel shift FF     scan_in    input    4803.156   4801.323  -1.833     37.057     38.785  +1.728  hold +1.728 better
    pim_bank_pair in pim_channel shift FF     scan_out   output   4848.405   4848.513  +0.108     68.368     68.074  -0.294  setup +0.108 better

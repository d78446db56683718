.. ---------------------------------------------------------------------------
..  pad_map.rst   pad map generated from the final DEF
.. ---------------------------------------------------------------------------
..
..  Generated file, do not edit by hand. Regenerate with
..  python3 scripts/pad_map.py build/flow/results/ihp-sg13g2/bdm_chip/eco/6_final.def

=====================================
Mwanza-BDM Beacon Demodulator Pad Map
=====================================

.. sectnum::


Pad ring
========

The die of ``bdm_chip`` is 2,860 x 2,860 um, and coordinates are taken from
its lower-left corner. Each pad cell has a 70 um bond pad between the cell and
the die edge. The pads of each edge, given in the table, agree with the pad
table in the Pad ring section of the Mwanza-BDM Beacon Demodulator
Specification.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Pads
   * - left
     - 14
     - 2
     - 2
     - 1
     - 1
     - 20
   * - right
     - 19
     - 2
     - 2
     - 2
     - 2
     - 27
   * - top
     - 6
     - 1
     - 1
     - 2
     - 2
     - 12
   * - bottom
     - 4
     - 1
     - 1
     - 1
     - 1
     - 8


Pads
====

The table gives every pad with the net on its bond pad and the centre of that
bond pad. Pads are counted from the bottom on the left and right edges and
from the left on the top and bottom edges.

.. list-table::
   :header-rows: 1
   :widths: 8 6 20 20 14 9 10 10

   * - Edge
     - Order
     - Instance
     - Cell
     - Net
     - Direction
     - Bond pad x (um)
     - Bond pad y (um)
   * - left
     - 1
     - ``u_pad_smp_data0``
     - ``sg13g2_IOPadIn``
     - ``smp_data[0]``
     - input
     - 105
     - 376
   * - left
     - 2
     - ``u_pad_smp_data1``
     - ``sg13g2_IOPadIn``
     - ``smp_data[1]``
     - input
     - 105
     - 487
   * - left
     - 3
     - ``u_pad_smp_data2``
     - ``sg13g2_IOPadIn``
     - ``smp_data[2]``
     - input
     - 105
     - 598
   * - left
     - 4
     - ``u_pad_smp_data3``
     - ``sg13g2_IOPadIn``
     - ``smp_data[3]``
     - input
     - 105
     - 709
   * - left
     - 5
     - ``u_pad_smp_data4``
     - ``sg13g2_IOPadIn``
     - ``smp_data[4]``
     - input
     - 105
     - 820
   * - left
     - 6
     - ``u_pad_smp_data5``
     - ``sg13g2_IOPadIn``
     - ``smp_data[5]``
     - input
     - 105
     - 931
   * - left
     - 7
     - ``u_pad_smp_clk``
     - ``sg13g2_IOPadIn``
     - ``smp_clk``
     - input
     - 105
     - 1,042
   * - left
     - 8
     - ``u_pad_smp_strobe``
     - ``sg13g2_IOPadIn``
     - ``smp_strobe``
     - input
     - 105
     - 1,153
   * - left
     - 9
     - ``u_pad_smp_data6``
     - ``sg13g2_IOPadIn``
     - ``smp_data[6]``
     - input
     - 105
     - 1,264
   * - left
     - 10
     - ``u_pad_smp_data7``
     - ``sg13g2_IOPadIn``
     - ``smp_data[7]``
     - input
     - 105
     - 1,375
   * - left
     - 11
     - ``u_pad_smp_data8``
     - ``sg13g2_IOPadIn``
     - ``smp_data[8]``
     - input
     - 105
     - 1,486
   * - left
     - 12
     - ``u_pad_smp_data9``
     - ``sg13g2_IOPadIn``
     - ``smp_data[9]``
     - input
     - 105
     - 1,597
   * - left
     - 13
     - ``u_pad_smp_data10``
     - ``sg13g2_IOPadIn``
     - ``smp_data[10]``
     - input
     - 105
     - 1,708
   * - left
     - 14
     - ``u_pad_smp_data11``
     - ``sg13g2_IOPadIn``
     - ``smp_data[11]``
     - input
     - 105
     - 1,819
   * - left
     - 15
     - ``u_pad_iovdd_left``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - supply
     - 105
     - 1,930
   * - left
     - 16
     - ``u_pad_iovss_left``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - supply
     - 105
     - 2,041
   * - left
     - 17
     - ``u_pad_vdd_left0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - supply
     - 105
     - 2,152
   * - left
     - 18
     - ``u_pad_vss_left0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - supply
     - 105
     - 2,263
   * - left
     - 19
     - ``u_pad_vdd_left1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - supply
     - 105
     - 2,374
   * - left
     - 20
     - ``u_pad_vss_left1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - supply
     - 105
     - 2,485
   * - right
     - 1
     - ``u_pad_vdd_right0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - supply
     - 2,755
     - 361
   * - right
     - 2
     - ``u_pad_vss_right0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - supply
     - 2,755
     - 443
   * - right
     - 3
     - ``u_pad_msg_data0``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[0]``
     - output
     - 2,755
     - 525
   * - right
     - 4
     - ``u_pad_msg_data1``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[1]``
     - output
     - 2,755
     - 607
   * - right
     - 5
     - ``u_pad_msg_data2``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[2]``
     - output
     - 2,755
     - 689
   * - right
     - 6
     - ``u_pad_msg_data3``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[3]``
     - output
     - 2,755
     - 771
   * - right
     - 7
     - ``u_pad_iovdd_right0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - supply
     - 2,755
     - 853
   * - right
     - 8
     - ``u_pad_iovss_right0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - supply
     - 2,755
     - 935
   * - right
     - 9
     - ``u_pad_msg_data4``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[4]``
     - output
     - 2,755
     - 1,017
   * - right
     - 10
     - ``u_pad_msg_data5``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[5]``
     - output
     - 2,755
     - 1,099
   * - right
     - 11
     - ``u_pad_msg_data6``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[6]``
     - output
     - 2,755
     - 1,181
   * - right
     - 12
     - ``u_pad_msg_data7``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[7]``
     - output
     - 2,755
     - 1,263
   * - right
     - 13
     - ``u_pad_msg_clk``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_clk``
     - output
     - 2,755
     - 1,345
   * - right
     - 14
     - ``u_pad_msg_valid``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_valid``
     - output
     - 2,755
     - 1,427
   * - right
     - 15
     - ``u_pad_msg_ready``
     - ``sg13g2_IOPadIn``
     - ``msg_ready``
     - input
     - 2,755
     - 1,509
   * - right
     - 16
     - ``u_pad_msg_data8``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[8]``
     - output
     - 2,755
     - 1,591
   * - right
     - 17
     - ``u_pad_msg_data9``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[9]``
     - output
     - 2,755
     - 1,673
   * - right
     - 18
     - ``u_pad_msg_data10``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[10]``
     - output
     - 2,755
     - 1,755
   * - right
     - 19
     - ``u_pad_msg_data11``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[11]``
     - output
     - 2,755
     - 1,837
   * - right
     - 20
     - ``u_pad_iovdd_right1``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - supply
     - 2,755
     - 1,919
   * - right
     - 21
     - ``u_pad_iovss_right1``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - supply
     - 2,755
     - 2,001
   * - right
     - 22
     - ``u_pad_msg_data12``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[12]``
     - output
     - 2,755
     - 2,083
   * - right
     - 23
     - ``u_pad_msg_data13``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[13]``
     - output
     - 2,755
     - 2,165
   * - right
     - 24
     - ``u_pad_msg_data14``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[14]``
     - output
     - 2,755
     - 2,247
   * - right
     - 25
     - ``u_pad_msg_data15``
     - ``sg13g2_IOPadOut16mA``
     - ``msg_data[15]``
     - output
     - 2,755
     - 2,329
   * - right
     - 26
     - ``u_pad_vdd_right1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - supply
     - 2,755
     - 2,411
   * - right
     - 27
     - ``u_pad_vss_right1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - supply
     - 2,755
     - 2,493
   * - top
     - 1
     - ``u_pad_vdd_top``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - supply
     - 413
     - 2,755
   * - top
     - 2
     - ``u_pad_vss_top``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - supply
     - 598
     - 2,755
   * - top
     - 3
     - ``u_pad_iovdd_top0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - supply
     - 783
     - 2,755
   * - top
     - 4
     - ``u_pad_iovss_top0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - supply
     - 968
     - 2,755
   * - top
     - 5
     - ``u_pad_pps``
     - ``sg13g2_IOPadIn``
     - ``pps``
     - input
     - 1,153
     - 2,755
   * - top
     - 6
     - ``u_pad_irq``
     - ``sg13g2_IOPadOut16mA``
     - ``irq``
     - output
     - 1,338
     - 2,755
   * - top
     - 7
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``
     - input
     - 1,523
     - 2,755
   * - top
     - 8
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - input
     - 1,708
     - 2,755
   * - top
     - 9
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - input
     - 1,893
     - 2,755
   * - top
     - 10
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``
     - output
     - 2,078
     - 2,755
   * - top
     - 11
     - ``u_pad_iovdd_top1``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - supply
     - 2,263
     - 2,755
   * - top
     - 12
     - ``u_pad_iovss_top1``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - supply
     - 2,448
     - 2,755
   * - bottom
     - 1
     - ``u_pad_iovdd_bottom``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - supply
     - 459
     - 105
   * - bottom
     - 2
     - ``u_pad_iovss_bottom``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - supply
     - 736
     - 105
   * - bottom
     - 3
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - input
     - 1,013
     - 105
   * - bottom
     - 4
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - input
     - 1,290
     - 105
   * - bottom
     - 5
     - ``u_pad_clk_core``
     - ``sg13g2_IOPadIn``
     - ``clk_core``
     - input
     - 1,567
     - 105
   * - bottom
     - 6
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - input
     - 1,844
     - 105
   * - bottom
     - 7
     - ``u_pad_vdd_bottom``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - supply
     - 2,121
     - 105
   * - bottom
     - 8
     - ``u_pad_vss_bottom``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - supply
     - 2,398
     - 105

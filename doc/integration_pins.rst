.. Generated from the routed database by flow/scripts/views_pins.tcl (make integration-pins).

Signal pins, with the position of their centres along the edge from its south or west end:

====================  =========  =====  ======  =======  =======
pins                  direction  edge   layer   from um  to um
====================  =========  =====  ======  =======  =======
``clk``               input      west   Metal3  32.76    32.76
``rst_n``             input      west   Metal3  33.60    33.60
``scan_en``           input      west   Metal3  34.44    34.44
``scan_in[8:0]``      input      west   Metal3  35.28    42.00
``scan_mode``         input      west   Metal3  42.84    42.84
``scan_out[8:0]``     output     west   Metal3  43.68    50.40
``pix_tdata[39:0]``   input      west   Metal3  722.40   755.16
``pix_tlast``         input      west   Metal3  756.00   756.00
``pix_tready``        output     west   Metal3  756.84   756.84
``pix_tuser``         input      west   Metal3  757.68   757.68
``pix_tvalid``        input      west   Metal3  758.52   758.52
``ring_clk``          input      north  Metal2  1302.72  1302.72
``ring_in``           input      north  Metal2  1303.68  1303.68
``ring_out``          output     north  Metal2  1304.64  1304.64
``ring_rst_n``        input      north  Metal2  1305.60  1305.60
``ring_strobe``       input      north  Metal2  1306.56  1306.56
``desc_tdata[63:0]``  output     east   Metal3  918.12   971.04
``desc_tlast``        output     east   Metal3  971.88   971.88
``desc_tready``       input      east   Metal3  972.72   972.72
``desc_tuser``        output     east   Metal3  973.56   973.56
``desc_tvalid``       output     east   Metal3  974.40   974.40
``mask_tdata[15:0]``  output     east   Metal3  975.24   987.84
``mask_tlast``        output     east   Metal3  988.68   988.68
``mask_tready``       input      east   Metal3  989.52   989.52
``mask_tuser``        output     east   Metal3  990.36   990.36
``mask_tvalid``       output     east   Metal3  991.20   991.20
====================  =========  =====  ======  =======  =======

Supply pins, each strap running the whole length of the die:

=======  =========  =========  ======  ========  ========  ===========
net      layer      direction  straps  width um  pitch um  first at um
=======  =========  =========  ======  ========  ========  ===========
``VSS``  TopMetal2  east-west  29      5.00      60.00     28.84
``VDD``  TopMetal2  east-west  28      5.00      60.00     58.84
=======  =========  =========  ======  ========  ========  ===========

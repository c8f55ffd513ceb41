side,position,signal,direction,pad_cell,drive,domain,instance,bond_x_um,bond_y_um
west,1,IOVDD,supply,sg13g2_IOPadIOVdd,-,IOVDD/IOVSS VDD/VSS,u_pad_iovdd_west,105.000,435.000
west,2,D[0],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_d0,105.000,590.000
west,3,D[1],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_d1,105.000,745.000
west,4,D[2],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_d2,105.000,900.000
west,5,D[3],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_d3,105.000,1055.000
west,6,VDD,supply,sg13g2_IOPadVdd,-,IOVDD/IOVSS VDD/VSS,u_pad_vdd_west,105.000,1210.000
west,7,PCLK,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_pclk,105.000,1365.000
west,8,VSS,supply,sg13g2_IOPadVss,-,IOVDD/IOVSS VDD/VSS,u_pad_vss_west,105.000,1520.000
west,9,LVAL,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_lval,105.000,1675.000
west,10,D[4],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_d4,105.000,1830.000
west,11,D[5],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_d5,105.000,1985.000
west,12,D[6],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_d6,105.000,2140.000
west,13,D[7],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_d7,105.000,2295.000
west,14,IOVSS,supply,sg13g2_IOPadIOVss,-,IOVDD/IOVSS VDD/VSS,u_pad_iovss_west,105.000,2450.000
east,1,ED[0],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed0,2676.000,402.000
east,2,ED[1],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed1,2676.000,524.000
east,3,ED[2],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed2,2676.000,646.000
east,4,IOVDD,supply,sg13g2_IOPadIOVdd,-,IOVDD/IOVSS VDD/VSS,u_pad_iovdd_east,2676.000,768.000
east,5,ED[3],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed3,2676.000,890.000
east,6,ED[4],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed4,2676.000,1012.000
east,7,ED[5],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed5,2676.000,1134.000
east,8,VDD,supply,sg13g2_IOPadVdd,-,IOVDD/IOVSS VDD/VSS,u_pad_vdd_east,2676.000,1256.000
east,9,ECLK,out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_eclk,2676.000,1378.000
east,10,VSS,supply,sg13g2_IOPadVss,-,IOVDD/IOVSS VDD/VSS,u_pad_vss_east,2676.000,1500.000
east,11,ESTB,out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_estb,2676.000,1622.000
east,12,ED[6],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed6,2676.000,1744.000
east,13,ED[7],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed7,2676.000,1866.000
east,14,ED[8],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed8,2676.000,1988.000
east,15,IOVSS,supply,sg13g2_IOPadIOVss,-,IOVDD/IOVSS VDD/VSS,u_pad_iovss_east,2676.000,2110.000
east,16,ED[9],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed9,2676.000,2232.000
east,17,ED[10],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed10,2676.000,2354.000
east,18,ED[11],out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_ed11,2676.000,2476.000
north,1,IOVDD,supply,sg13g2_IOPadIOVdd,-,IOVDD/IOVSS VDD/VSS,u_pad_iovdd_north,465.000,2781.000
north,2,RSTN,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_rstn,650.000,2781.000
north,3,IOVSS,supply,sg13g2_IOPadIOVss,-,IOVDD/IOVSS VDD/VSS,u_pad_iovss_north,835.000,2781.000
north,4,VDD,supply,sg13g2_IOPadVdd,-,IOVDD/IOVSS VDD/VSS,u_pad_vdd_north,1020.000,2781.000
north,5,CLK,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_clk,1205.000,2781.000
north,6,VSS,supply,sg13g2_IOPadVss,-,IOVDD/IOVSS VDD/VSS,u_pad_vss_north,1390.000,2781.000
north,7,SCK,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_sck,1575.000,2781.000
north,8,CSN,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_csn,1760.000,2781.000
north,9,MOSI,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_mosi,1945.000,2781.000
north,10,MISO,out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_miso,2130.000,2781.000
north,11,IRQ,out,sg13g2_IOPadOut16mA,16 mA,IOVDD/IOVSS VDD/VSS,u_pad_irq,2315.000,2781.000
south,1,SCAN_IN[0],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_scan_in0,450.000,105.000
south,2,SCAN_IN[1],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_scan_in1,620.000,105.000
south,3,SCAN_IN[2],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_scan_in2,790.000,105.000
south,4,SCAN_IN[3],in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_scan_in3,960.000,105.000
south,5,VDD,supply,sg13g2_IOPadVdd,-,IOVDD/IOVSS VDD/VSS,u_pad_vdd_south,1130.000,105.000
south,6,TEST_MODE,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_test_mode,1300.000,105.000
south,7,SCAN_EN,in,sg13g2_IOPadIn,-,IOVDD/IOVSS VDD/VSS,u_pad_scan_en,1470.000,105.000
south,8,VSS,supply,sg13g2_IOPadVss,-,IOVDD/IOVSS VDD/VSS,u_pad_vss_south,1640.000,105.000
south,9,SCAN_OUT[0],out,sg13g2_IOPadOut4mA,4 mA,IOVDD/IOVSS VDD/VSS,u_pad_scan_out0,1810.000,105.000
south,10,SCAN_OUT[1],out,sg13g2_IOPadOut4mA,4 mA,IOVDD/IOVSS VDD/VSS,u_pad_scan_out1,1980.000,105.000
south,11,SCAN_OUT[2],out,sg13g2_IOPadOut4mA,4 mA,IOVDD/IOVSS VDD/VSS,u_pad_scan_out2,2150.000,105.000
south,12,SCAN_OUT[3],out,sg13g2_IOPadOut4mA,4 mA,IOVDD/IOVSS VDD/VSS,u_pad_scan_out3,2320.000,105.000

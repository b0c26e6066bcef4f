# REFERENCE CLOCK
# nextpnr derives clk_core and clk_pix from this through the PLL dividers,
# so the PLL outputs carry no FREQUENCY of their own.
FREQUENCY PORT "clk_ref" 27.0 MHZ;
LOCATE COMP "clk_ref" SITE "B12";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;

# FRONT CAMERA
FREQUENCY PORT "front_pclk" 74.25 MHZ;
LOCATE COMP "front_pclk"    SITE "F2";
LOCATE COMP "front_vsync"   SITE "G3";
LOCATE COMP "front_hsync"   SITE "F3";
LOCATE COMP "front_de"      SITE "E2";
LOCATE COMP "front_d[0]"    SITE "G5";
LOCATE COMP "front_d[1]"    SITE "H4";
LOCATE COMP "front_d[2]"    SITE "H5";
LOCATE COMP "front_d[3]"    SITE "H3";
LOCATE COMP "front_d[4]"    SITE "C1";
LOCATE COMP "front_d[5]"    SITE "D1";
LOCATE COMP "front_d[6]"    SITE "D2";
LOCATE COMP "front_d[7]"    SITE "E1";
LOCATE COMP "front_d[8]"    SITE "A2";
LOCATE COMP "front_d[9]"    SITE "B1";
LOCATE COMP "front_d[10]"   SITE "B2";
LOCATE COMP "front_d[11]"   SITE "C2";
LOCATE COMP "front_d[12]"   SITE "F4";
LOCATE COMP "front_d[13]"   SITE "E3";
LOCATE COMP "front_d[14]"   SITE "E5";
LOCATE COMP "front_d[15]"   SITE "F5";
LOCATE COMP "front_reset_n" SITE "E4";
IOBUF PORT "front_pclk"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_vsync"   IO_TYPE=LVCMOS18;
IOBUF PORT "front_hsync"   IO_TYPE=LVCMOS18;
IOBUF PORT "front_de"      IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[0]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[1]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[2]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[3]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[4]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[5]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[6]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[7]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[8]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[9]"    IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[10]"   IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[11]"   IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[12]"   IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[13]"   IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[14]"   IO_TYPE=LVCMOS18;
IOBUF PORT "front_d[15]"   IO_TYPE=LVCMOS18;
IOBUF PORT "front_reset_n" IO_TYPE=LVCMOS18;

# REAR CAMERA
FREQUENCY PORT "rear_pclk" 74.25 MHZ;
LOCATE COMP "rear_pclk"    SITE "H2";
LOCATE COMP "rear_vsync"   SITE "G2";
LOCATE COMP "rear_hsync"   SITE "F1";
LOCATE COMP "rear_de"      SITE "G1";
LOCATE COMP "rear_d[0]"    SITE "J4";
LOCATE COMP "rear_d[1]"    SITE "J5";
LOCATE COMP "rear_d[2]"    SITE "J3";
LOCATE COMP "rear_d[3]"    SITE "K3";
LOCATE COMP "rear_d[4]"    SITE "K2";
LOCATE COMP "rear_d[5]"    SITE "J1";
LOCATE COMP "rear_d[6]"    SITE "H1";
LOCATE COMP "rear_d[7]"    SITE "K1";
LOCATE COMP "rear_d[8]"    SITE "K4";
LOCATE COMP "rear_d[9]"    SITE "K5";
LOCATE COMP "rear_d[10]"   SITE "L4";
LOCATE COMP "rear_d[11]"   SITE "L5";
LOCATE COMP "rear_d[12]"   SITE "M5";
LOCATE COMP "rear_d[13]"   SITE "M4";
LOCATE COMP "rear_d[14]"   SITE "N5";
LOCATE COMP "rear_d[15]"   SITE "N4";
LOCATE COMP "rear_reset_n" SITE "P5";
IOBUF PORT "rear_pclk"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_vsync"   IO_TYPE=LVCMOS18;
IOBUF PORT "rear_hsync"   IO_TYPE=LVCMOS18;
IOBUF PORT "rear_de"      IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[0]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[1]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[2]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[3]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[4]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[5]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[6]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[7]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[8]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[9]"    IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[10]"   IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[11]"   IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[12]"   IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[13]"   IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[14]"   IO_TYPE=LVCMOS18;
IOBUF PORT "rear_d[15]"   IO_TYPE=LVCMOS18;
IOBUF PORT "rear_reset_n" IO_TYPE=LVCMOS18;

# DISPLAY
LOCATE COMP "disp_pclk"  SITE "L20";
LOCATE COMP "disp_de"    SITE "M20";
LOCATE COMP "disp_hsync" SITE "L19";
LOCATE COMP "disp_vsync" SITE "M19";
LOCATE COMP "disp_b[0]"  SITE "L16";
LOCATE COMP "disp_b[1]"  SITE "L17";
LOCATE COMP "disp_b[2]"  SITE "L18";
LOCATE COMP "disp_b[3]"  SITE "M18";
LOCATE COMP "disp_b[4]"  SITE "N16";
LOCATE COMP "disp_b[5]"  SITE "M17";
LOCATE COMP "disp_b[6]"  SITE "N18";
LOCATE COMP "disp_b[7]"  SITE "P17";
LOCATE COMP "disp_r[0]"  SITE "J19";
LOCATE COMP "disp_r[1]"  SITE "K19";
LOCATE COMP "disp_r[2]"  SITE "J20";
LOCATE COMP "disp_r[3]"  SITE "K20";
LOCATE COMP "disp_r[4]"  SITE "G19";
LOCATE COMP "disp_r[5]"  SITE "H20";
LOCATE COMP "disp_r[6]"  SITE "J18";
LOCATE COMP "disp_r[7]"  SITE "K18";
LOCATE COMP "disp_g[0]"  SITE "E20";
LOCATE COMP "disp_g[1]"  SITE "F19";
LOCATE COMP "disp_g[2]"  SITE "F20";
LOCATE COMP "disp_g[3]"  SITE "G20";
LOCATE COMP "disp_g[4]"  SITE "C20";
LOCATE COMP "disp_g[5]"  SITE "D19";
LOCATE COMP "disp_g[6]"  SITE "D20";
LOCATE COMP "disp_g[7]"  SITE "E19";
IOBUF PORT "disp_pclk"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_de"    IO_TYPE=LVCMOS33;
IOBUF PORT "disp_hsync" IO_TYPE=LVCMOS33;
IOBUF PORT "disp_vsync" IO_TYPE=LVCMOS33;
IOBUF PORT "disp_b[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_b[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_b[2]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_b[3]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_b[4]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_b[5]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_b[6]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_b[7]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_r[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_r[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_r[2]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_r[3]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_r[4]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_r[5]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_r[6]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_r[7]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_g[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_g[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_g[2]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_g[3]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_g[4]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_g[5]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_g[6]"  IO_TYPE=LVCMOS33;
IOBUF PORT "disp_g[7]"  IO_TYPE=LVCMOS33;

# HOST
LOCATE COMP "spi_sck"      SITE "D12";
LOCATE COMP "spi_cs_n"     SITE "E12";
LOCATE COMP "spi_mosi"     SITE "A12";
LOCATE COMP "spi_miso"     SITE "A13";
LOCATE COMP "irq_n"        SITE "B13";
LOCATE COMP "host_reset_n" SITE "C13";
IOBUF PORT "spi_sck"      IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n"     IO_TYPE=LVCMOS33;
IOBUF PORT "spi_mosi"     IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso"     IO_TYPE=LVCMOS33;
IOBUF PORT "irq_n"        IO_TYPE=LVCMOS33;
IOBUF PORT "host_reset_n" IO_TYPE=LVCMOS33;

# STATUS LEDS
LOCATE COMP "led[0]" SITE "D13";
LOCATE COMP "led[1]" SITE "E13";
LOCATE COMP "led[2]" SITE "A14";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;

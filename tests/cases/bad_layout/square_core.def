VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jaipur_sfg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 99730 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
- clock_root BUFx4_ASAP7_75t_L ;
- state DFFHQNx1_ASAP7_75t_L ;
- hold1 BUFx2_ASAP7_75t_L ;
- hold2 BUFx2_ASAP7_75t_L ;
- hold3 BUFx2_ASAP7_75t_L ;
- hold4 BUFx2_ASAP7_75t_L ;
- fast0 INVx1_ASAP7_75t_SL ;
- fast1 INVx1_ASAP7_75t_SL ;
- fast2 INVx1_ASAP7_75t_SL ;
- fast3 INVx1_ASAP7_75t_SL ;
- g_bank\[0\].bank.g_sram\[0\].sram.macro fakeram_256x128 ;
- g_bank\[0\].bank.g_sram\[1\].sram.macro fakeram_256x128 ;
- g_bank\[0\].bank.g_sram\[2\].sram.macro fakeram_256x128 ;
- g_bank\[0\].bank.g_sram\[3\].sram.macro fakeram_256x128 ;
- g_bank\[1\].bank.g_sram\[0\].sram.macro fakeram_256x128 ;
- g_bank\[1\].bank.g_sram\[1\].sram.macro fakeram_256x128 ;
- g_bank\[1\].bank.g_sram\[2\].sram.macro fakeram_256x128 ;
- g_bank\[1\].bank.g_sram\[3\].sram.macro fakeram_256x128 ;
- g_bank\[2\].bank.g_sram\[0\].sram.macro fakeram_256x128 ;
- g_bank\[2\].bank.g_sram\[1\].sram.macro fakeram_256x128 ;
- g_bank\[2\].bank.g_sram\[2\].sram.macro fakeram_256x128 ;
- g_bank\[2\].bank.g_sram\[3\].sram.macro fakeram_256x128 ;
- g_bank\[3\].bank.g_sram\[0\].sram.macro fakeram_256x128 ;
- g_bank\[3\].bank.g_sram\[1\].sram.macro fakeram_256x128 ;
- g_bank\[3\].bank.g_sram\[2\].sram.macro fakeram_256x128 ;
- g_bank\[3\].bank.g_sram\[3\].sram.macro fakeram_256x128 ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 2 ;
- core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK ;
- clock_leaf ( clock_root Y ) ( state CLK ) + USE CLOCK ;
END NETS
END DESIGN

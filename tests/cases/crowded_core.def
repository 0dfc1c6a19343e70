VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dabih_teq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 440000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1458 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 415800 FS DO 1458 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_sample_store.u_bank_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 20000 ) N ;
    - u_chain.first sg13g2_sdfrbpq_1 + PLACED ( 215000 300000 ) N ;
    - u_chain.second sg13g2_sdfrbpq_1 + PLACED ( 400000 300000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -100 ) ( 100 100 )
        + PLACED ( 410000 200 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_chain.first CLK ) ( u_chain.second CLK ) + USE CLOCK ;
END NETS
END DESIGN

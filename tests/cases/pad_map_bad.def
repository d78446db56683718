VERSION 5.8 ;
DESIGN bdm_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 7 ;
    - u_pad_smp_clk sg13g2_IOPadIn + FIXED ( 140000 400000 ) FW ;
    - IO_BOND_u_pad_smp_clk bondpad_70x70 + FIXED ( 70000 405000 ) FW ;
    - u_pad_smp_strobe sg13g2_IOPadIn + FIXED ( 400000 140000 ) N ;
    - IO_BOND_u_pad_smp_strobe bondpad_70x70 + FIXED ( 405000 70000 ) N ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 400000 680000 ) FS ;
    - u_pad_vdd_right0 sg13g2_IOPadVdd + FIXED ( 680000 400000 ) W ;
    - IO_BOND_u_pad_vdd_right0 bondpad_70x70 + FIXED ( 860000 405000 ) W ;
END COMPONENTS
PINS 4 ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL ;
    - smp_strobe + NET smp_strobe + DIRECTION INPUT + USE SIGNAL ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) ( IO_BOND_u_pad_vdd_right0 pad ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - smp_clk ( PIN smp_clk ) ( IO_BOND_u_pad_smp_clk pad ) ( u_pad_smp_clk pad ) + USE CLOCK ;
    - smp_strobe ( PIN smp_strobe ) ( IO_BOND_u_pad_smp_strobe pad ) ( u_pad_smp_strobe pad )
      + USE SIGNAL ;
    - irq ( PIN irq ) ( u_pad_irq pad ) + USE SIGNAL
      + ROUTED Metal2 ( 440000 680000 ) ( * 600000 ) ;
END NETS
END DESIGN

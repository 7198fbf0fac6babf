# A made-up memory for the register check's samples: pin directions only, no geometry.
VERSION 5.8 ;
MACRO sample_ram
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END wd_in[0]
  PIN wd_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END wd_in[1]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out[1]
END sample_ram
END LIBRARY

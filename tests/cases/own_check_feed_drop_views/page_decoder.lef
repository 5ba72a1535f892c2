# Cut from the partition's abstract: its size and the three lowest M6 rectangles of VDD
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO page_decoder
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 149.742 BY 172.53 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 12.633 148.662 12.921 ;
        RECT  1.08 7.233 148.662 7.521 ;
        RECT  1.08 1.833 148.662 2.121 ;
    END
  END VDD
  OBS
    LAYER M6 ;
      RECT  0 0 149.742 172.53 ;
  END
END page_decoder

END LIBRARY

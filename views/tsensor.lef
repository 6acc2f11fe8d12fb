# Temperature sensor abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tsensor
  CLASS BLOCK ;
  FOREIGN tsensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN DATA[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 4.464 24.000 4.488 ;
    END
  END DATA[0]
  PIN DATA[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 5.472 24.000 5.496 ;
    END
  END DATA[1]
  PIN DATA[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 6.480 24.000 6.504 ;
    END
  END DATA[2]
  PIN DATA[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 7.488 24.000 7.512 ;
    END
  END DATA[3]
  PIN DATA[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 8.496 24.000 8.520 ;
    END
  END DATA[4]
  PIN DATA[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 9.504 24.000 9.528 ;
    END
  END DATA[5]
  PIN DONE
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 10.512 24.000 10.536 ;
    END
  END DONE
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 23.760 11.520 24.000 11.544 ;
    END
  END CLK
  PIN REQ
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 12.528 24.000 12.552 ;
    END
  END REQ
  PIN ALARM
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 13.536 24.000 13.560 ;
    END
  END ALARM
  PIN DATA[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 14.544 24.000 14.568 ;
    END
  END DATA[6]
  PIN DATA[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 15.552 24.000 15.576 ;
    END
  END DATA[7]
  PIN DATA[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 16.560 24.000 16.584 ;
    END
  END DATA[8]
  PIN DATA[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 17.568 24.000 17.592 ;
    END
  END DATA[9]
  PIN DATA[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 18.576 24.000 18.600 ;
    END
  END DATA[10]
  PIN DATA[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.760 19.584 24.000 19.608 ;
    END
  END DATA[11]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.960 0.480 1.560 23.520 ;
        RECT 22.440 0.480 23.040 23.520 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 2.016 0.480 2.616 23.520 ;
        RECT 21.384 0.480 21.984 23.520 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 23.664 24.000 ;
      RECT 23.664 0.000 24.000 4.392 ;
      RECT 23.664 4.560 24.000 5.400 ;
      RECT 23.664 5.568 24.000 6.408 ;
      RECT 23.664 6.576 24.000 7.416 ;
      RECT 23.664 7.584 24.000 8.424 ;
      RECT 23.664 8.592 24.000 9.432 ;
      RECT 23.664 9.600 24.000 10.440 ;
      RECT 23.664 10.608 24.000 11.448 ;
      RECT 23.664 11.616 24.000 12.456 ;
      RECT 23.664 12.624 24.000 13.464 ;
      RECT 23.664 13.632 24.000 14.472 ;
      RECT 23.664 14.640 24.000 15.480 ;
      RECT 23.664 15.648 24.000 16.488 ;
      RECT 23.664 16.656 24.000 17.496 ;
      RECT 23.664 17.664 24.000 18.504 ;
      RECT 23.664 18.672 24.000 19.512 ;
      RECT 23.664 19.680 24.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 0.888 24.000 ;
      RECT 1.632 0.000 1.944 24.000 ;
      RECT 2.688 0.000 21.312 24.000 ;
      RECT 22.056 0.000 22.368 24.000 ;
      RECT 23.112 0.000 24.000 24.000 ;
      RECT 0.888 0.000 1.632 0.408 ;
      RECT 0.888 23.592 1.632 24.000 ;
      RECT 1.944 0.000 2.688 0.408 ;
      RECT 1.944 23.592 2.688 24.000 ;
      RECT 21.312 0.000 22.056 0.408 ;
      RECT 21.312 23.592 22.056 24.000 ;
      RECT 22.368 0.000 23.112 0.408 ;
      RECT 22.368 23.592 23.112 24.000 ;
  END
END tsensor

END LIBRARY

# Deliberately broken copy of the sensor abstract: droop_code[2] on M3
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_droop_sensor 0 0 ;
  SIZE 20.000 BY 20.000 ;
  SYMMETRY X Y ;

  # Signal pins on M4 along the south edge, each centred on the first M4 track and on an M5 track
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 1.296 0.000 1.416 0.024 ;
    END
  END ref_clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.160 0.000 2.280 0.024 ;
    END
  END enable
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.024 0.000 3.144 0.024 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.888 0.000 4.008 0.024 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.752 0.000 4.872 0.024 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.616 0.000 5.736 0.024 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.480 0.000 6.600 0.024 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.344 0.000 7.464 0.024 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.208 0.000 8.328 0.024 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.072 0.000 9.192 0.024 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.936 0.000 10.056 0.024 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.800 0.000 10.920 0.024 ;
    END
  END temp_code[9]
  PIN droop_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.664 0.000 11.784 0.024 ;
    END
  END droop_code[0]
  PIN droop_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.528 0.000 12.648 0.024 ;
    END
  END droop_code[1]
  PIN droop_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 13.392 0.000 13.512 0.024 ;
    END
  END droop_code[2]
  PIN droop_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.256 0.000 14.376 0.024 ;
    END
  END droop_code[3]
  PIN droop_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 15.120 0.000 15.240 0.024 ;
    END
  END droop_code[4]
  PIN droop_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 15.984 0.000 16.104 0.024 ;
    END
  END droop_code[5]
  PIN droop_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 16.848 0.000 16.968 0.024 ;
    END
  END droop_code[6]
  PIN droop_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.712 0.000 17.832 0.024 ;
    END
  END droop_code[7]
  PIN droop_alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 18.576 0.000 18.696 0.024 ;
    END
  END droop_alarm

  # Sensor rail and ground as alternating M6 straps over the body
  PIN VDDS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 1.120 19.500 2.080 ;
        RECT 0.500 5.920 19.500 6.880 ;
        RECT 0.500 10.720 19.500 11.680 ;
        RECT 0.500 15.520 19.500 16.480 ;
    END
  END VDDS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 3.520 19.500 4.480 ;
        RECT 0.500 8.320 19.500 9.280 ;
        RECT 0.500 13.120 19.500 14.080 ;
        RECT 0.500 17.920 19.500 18.880 ;
    END
  END VSS

  # M1 to M5 blocked over the body. Along the south edge, M4 and M5 stay open in a window over each
  # pin so that the router can drop onto it from M5.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.168 20.000 20.000 ;
      RECT 0.000 0.000 1.212 0.168 ;
      RECT 1.500 0.000 2.076 0.168 ;
      RECT 2.364 0.000 2.940 0.168 ;
      RECT 3.228 0.000 3.804 0.168 ;
      RECT 4.092 0.000 4.668 0.168 ;
      RECT 4.956 0.000 5.532 0.168 ;
      RECT 5.820 0.000 6.396 0.168 ;
      RECT 6.684 0.000 7.260 0.168 ;
      RECT 7.548 0.000 8.124 0.168 ;
      RECT 8.412 0.000 8.988 0.168 ;
      RECT 9.276 0.000 9.852 0.168 ;
      RECT 10.140 0.000 10.716 0.168 ;
      RECT 11.004 0.000 11.580 0.168 ;
      RECT 11.868 0.000 12.444 0.168 ;
      RECT 12.732 0.000 13.308 0.168 ;
      RECT 13.596 0.000 14.172 0.168 ;
      RECT 14.460 0.000 15.036 0.168 ;
      RECT 15.324 0.000 15.900 0.168 ;
      RECT 16.188 0.000 16.764 0.168 ;
      RECT 17.052 0.000 17.628 0.168 ;
      RECT 17.916 0.000 18.492 0.168 ;
      RECT 18.780 0.000 20.000 0.168 ;
    LAYER M5 ;
      RECT 0.000 0.168 20.000 20.000 ;
      RECT 0.000 0.000 1.212 0.168 ;
      RECT 1.500 0.000 2.076 0.168 ;
      RECT 2.364 0.000 2.940 0.168 ;
      RECT 3.228 0.000 3.804 0.168 ;
      RECT 4.092 0.000 4.668 0.168 ;
      RECT 4.956 0.000 5.532 0.168 ;
      RECT 5.820 0.000 6.396 0.168 ;
      RECT 6.684 0.000 7.260 0.168 ;
      RECT 7.548 0.000 8.124 0.168 ;
      RECT 8.412 0.000 8.988 0.168 ;
      RECT 9.276 0.000 9.852 0.168 ;
      RECT 10.140 0.000 10.716 0.168 ;
      RECT 11.004 0.000 11.580 0.168 ;
      RECT 11.868 0.000 12.444 0.168 ;
      RECT 12.732 0.000 13.308 0.168 ;
      RECT 13.596 0.000 14.172 0.168 ;
      RECT 14.460 0.000 15.036 0.168 ;
      RECT 15.324 0.000 15.900 0.168 ;
      RECT 16.188 0.000 16.764 0.168 ;
      RECT 17.052 0.000 17.628 0.168 ;
      RECT 17.916 0.000 18.492 0.168 ;
      RECT 18.780 0.000 20.000 0.168 ;
  END
END thermal_droop_sensor

END LIBRARY

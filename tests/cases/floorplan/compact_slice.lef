VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lcf_slice
  CLASS BLOCK ;
  SIZE 126.360 BY 97.200 ;
  PIN eng_req_valid[0]
    PORT
      LAYER M5 ;
        RECT 10.032 97.116 10.056 97.200 ;
    END
  END eng_req_valid[0]
  PIN eng_req_valid[1]
    PORT
      LAYER M5 ;
        RECT 39.032 97.116 39.056 97.200 ;
    END
  END eng_req_valid[1]
  PIN eng_req_valid[2]
    PORT
      LAYER M5 ;
        RECT 68.032 97.116 68.056 97.200 ;
    END
  END eng_req_valid[2]
  PIN eng_req_valid[3]
    PORT
      LAYER M5 ;
        RECT 97.032 97.116 97.056 97.200 ;
    END
  END eng_req_valid[3]
  PIN scan_in[0]
    PORT
      LAYER M5 ;
        RECT 40.000 0.000 40.024 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    PORT
      LAYER M5 ;
        RECT 40.192 0.000 40.216 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    PORT
      LAYER M5 ;
        RECT 40.384 0.000 40.408 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    PORT
      LAYER M5 ;
        RECT 40.576 0.000 40.600 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    PORT
      LAYER M5 ;
        RECT 40.768 0.000 40.792 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    PORT
      LAYER M5 ;
        RECT 40.960 0.000 40.984 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    PORT
      LAYER M5 ;
        RECT 41.152 0.000 41.176 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    PORT
      LAYER M5 ;
        RECT 41.344 0.000 41.368 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    PORT
      LAYER M5 ;
        RECT 41.536 0.000 41.560 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    PORT
      LAYER M5 ;
        RECT 41.728 0.000 41.752 0.084 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    PORT
      LAYER M5 ;
        RECT 41.920 0.000 41.944 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    PORT
      LAYER M5 ;
        RECT 42.112 0.000 42.136 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    PORT
      LAYER M5 ;
        RECT 42.304 0.000 42.328 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    PORT
      LAYER M5 ;
        RECT 42.496 0.000 42.520 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    PORT
      LAYER M5 ;
        RECT 42.688 0.000 42.712 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    PORT
      LAYER M5 ;
        RECT 42.880 0.000 42.904 0.084 ;
    END
  END scan_in[15]
  PIN scan_out[0]
    PORT
      LAYER M5 ;
        RECT 70.000 0.000 70.024 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    PORT
      LAYER M5 ;
        RECT 70.192 0.000 70.216 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    PORT
      LAYER M5 ;
        RECT 70.384 0.000 70.408 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    PORT
      LAYER M5 ;
        RECT 70.576 0.000 70.600 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    PORT
      LAYER M5 ;
        RECT 70.768 0.000 70.792 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    PORT
      LAYER M5 ;
        RECT 70.960 0.000 70.984 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    PORT
      LAYER M5 ;
        RECT 71.152 0.000 71.176 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    PORT
      LAYER M5 ;
        RECT 71.344 0.000 71.368 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    PORT
      LAYER M5 ;
        RECT 71.536 0.000 71.560 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    PORT
      LAYER M5 ;
        RECT 71.728 0.000 71.752 0.084 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    PORT
      LAYER M5 ;
        RECT 71.920 0.000 71.944 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    PORT
      LAYER M5 ;
        RECT 72.112 0.000 72.136 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    PORT
      LAYER M5 ;
        RECT 72.304 0.000 72.328 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    PORT
      LAYER M5 ;
        RECT 72.496 0.000 72.520 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    PORT
      LAYER M5 ;
        RECT 72.688 0.000 72.712 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    PORT
      LAYER M5 ;
        RECT 72.880 0.000 72.904 0.084 ;
    END
  END scan_out[15]
END lcf_slice

END LIBRARY

# Deliberately bad PHY view: the macro is 125 um high, 6.2 um taller than the notch
# Its lower-left corner belongs at the notch corner of otu4_tx, (118.800, 118.800).

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO otl4_phy_tx
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN otl4_phy_tx 0 0 ;
  SIZE 118.800 BY 125.000 ;
  SYMMETRY X Y ;
  PIN lane0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 110.016 0.192 110.040 ;
    END
  END lane0_data[0]
  PIN lane0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.536 0.192 109.560 ;
    END
  END lane0_data[1]
  PIN lane0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.056 0.192 109.080 ;
    END
  END lane0_data[2]
  PIN lane0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 108.576 0.192 108.600 ;
    END
  END lane0_data[3]
  PIN lane0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 108.096 0.192 108.120 ;
    END
  END lane0_data[4]
  PIN lane0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 107.616 0.192 107.640 ;
    END
  END lane0_data[5]
  PIN lane0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 107.136 0.192 107.160 ;
    END
  END lane0_data[6]
  PIN lane0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 106.656 0.192 106.680 ;
    END
  END lane0_data[7]
  PIN lane0_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 106.176 0.192 106.200 ;
    END
  END lane0_data[8]
  PIN lane0_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 105.696 0.192 105.720 ;
    END
  END lane0_data[9]
  PIN lane0_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 105.216 0.192 105.240 ;
    END
  END lane0_data[10]
  PIN lane0_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 104.736 0.192 104.760 ;
    END
  END lane0_data[11]
  PIN lane0_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 104.256 0.192 104.280 ;
    END
  END lane0_data[12]
  PIN lane0_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 103.776 0.192 103.800 ;
    END
  END lane0_data[13]
  PIN lane0_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 103.296 0.192 103.320 ;
    END
  END lane0_data[14]
  PIN lane0_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 102.816 0.192 102.840 ;
    END
  END lane0_data[15]
  PIN lane0_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 102.336 0.192 102.360 ;
    END
  END lane0_data[16]
  PIN lane0_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 101.856 0.192 101.880 ;
    END
  END lane0_data[17]
  PIN lane0_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 101.376 0.192 101.400 ;
    END
  END lane0_data[18]
  PIN lane0_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 100.896 0.192 100.920 ;
    END
  END lane0_data[19]
  PIN fwd_clk[0]
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 100.416 0.192 100.440 ;
    END
  END fwd_clk[0]
  PIN lane0_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 99.936 0.192 99.960 ;
    END
  END lane0_data[20]
  PIN lane0_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 99.456 0.192 99.480 ;
    END
  END lane0_data[21]
  PIN lane0_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 98.976 0.192 99.000 ;
    END
  END lane0_data[22]
  PIN lane0_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 98.496 0.192 98.520 ;
    END
  END lane0_data[23]
  PIN lane0_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 98.016 0.192 98.040 ;
    END
  END lane0_data[24]
  PIN lane0_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 97.536 0.192 97.560 ;
    END
  END lane0_data[25]
  PIN lane0_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 97.056 0.192 97.080 ;
    END
  END lane0_data[26]
  PIN lane0_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 96.576 0.192 96.600 ;
    END
  END lane0_data[27]
  PIN lane0_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 96.096 0.192 96.120 ;
    END
  END lane0_data[28]
  PIN lane0_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 95.616 0.192 95.640 ;
    END
  END lane0_data[29]
  PIN lane0_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 95.136 0.192 95.160 ;
    END
  END lane0_data[30]
  PIN lane0_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 94.656 0.192 94.680 ;
    END
  END lane0_data[31]
  PIN lane0_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 94.176 0.192 94.200 ;
    END
  END lane0_data[32]
  PIN lane0_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 93.696 0.192 93.720 ;
    END
  END lane0_data[33]
  PIN lane0_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 93.216 0.192 93.240 ;
    END
  END lane0_data[34]
  PIN lane0_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 92.736 0.192 92.760 ;
    END
  END lane0_data[35]
  PIN lane0_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 92.256 0.192 92.280 ;
    END
  END lane0_data[36]
  PIN lane0_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 91.776 0.192 91.800 ;
    END
  END lane0_data[37]
  PIN lane0_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 91.296 0.192 91.320 ;
    END
  END lane0_data[38]
  PIN lane0_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 90.816 0.192 90.840 ;
    END
  END lane0_data[39]
  PIN lane1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 84.816 0.192 84.840 ;
    END
  END lane1_data[0]
  PIN lane1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 84.336 0.192 84.360 ;
    END
  END lane1_data[1]
  PIN lane1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 83.856 0.192 83.880 ;
    END
  END lane1_data[2]
  PIN lane1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 83.376 0.192 83.400 ;
    END
  END lane1_data[3]
  PIN lane1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 82.896 0.192 82.920 ;
    END
  END lane1_data[4]
  PIN lane1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 82.416 0.192 82.440 ;
    END
  END lane1_data[5]
  PIN lane1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 81.936 0.192 81.960 ;
    END
  END lane1_data[6]
  PIN lane1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 81.456 0.192 81.480 ;
    END
  END lane1_data[7]
  PIN lane1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 80.976 0.192 81.000 ;
    END
  END lane1_data[8]
  PIN lane1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 80.496 0.192 80.520 ;
    END
  END lane1_data[9]
  PIN lane1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 80.016 0.192 80.040 ;
    END
  END lane1_data[10]
  PIN lane1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 79.536 0.192 79.560 ;
    END
  END lane1_data[11]
  PIN lane1_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 79.056 0.192 79.080 ;
    END
  END lane1_data[12]
  PIN lane1_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 78.576 0.192 78.600 ;
    END
  END lane1_data[13]
  PIN lane1_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 78.096 0.192 78.120 ;
    END
  END lane1_data[14]
  PIN lane1_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 77.616 0.192 77.640 ;
    END
  END lane1_data[15]
  PIN lane1_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 77.136 0.192 77.160 ;
    END
  END lane1_data[16]
  PIN lane1_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 76.656 0.192 76.680 ;
    END
  END lane1_data[17]
  PIN lane1_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 76.176 0.192 76.200 ;
    END
  END lane1_data[18]
  PIN lane1_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 75.696 0.192 75.720 ;
    END
  END lane1_data[19]
  PIN fwd_clk[1]
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 75.216 0.192 75.240 ;
    END
  END fwd_clk[1]
  PIN lane1_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 74.736 0.192 74.760 ;
    END
  END lane1_data[20]
  PIN lane1_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 74.256 0.192 74.280 ;
    END
  END lane1_data[21]
  PIN lane1_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 73.776 0.192 73.800 ;
    END
  END lane1_data[22]
  PIN lane1_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 73.296 0.192 73.320 ;
    END
  END lane1_data[23]
  PIN lane1_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 72.816 0.192 72.840 ;
    END
  END lane1_data[24]
  PIN lane1_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 72.336 0.192 72.360 ;
    END
  END lane1_data[25]
  PIN lane1_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 71.856 0.192 71.880 ;
    END
  END lane1_data[26]
  PIN lane1_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 71.376 0.192 71.400 ;
    END
  END lane1_data[27]
  PIN lane1_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 70.896 0.192 70.920 ;
    END
  END lane1_data[28]
  PIN lane1_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 70.416 0.192 70.440 ;
    END
  END lane1_data[29]
  PIN lane1_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 69.936 0.192 69.960 ;
    END
  END lane1_data[30]
  PIN lane1_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 69.456 0.192 69.480 ;
    END
  END lane1_data[31]
  PIN lane1_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 68.976 0.192 69.000 ;
    END
  END lane1_data[32]
  PIN lane1_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 68.496 0.192 68.520 ;
    END
  END lane1_data[33]
  PIN lane1_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 68.016 0.192 68.040 ;
    END
  END lane1_data[34]
  PIN lane1_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 67.536 0.192 67.560 ;
    END
  END lane1_data[35]
  PIN lane1_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 67.056 0.192 67.080 ;
    END
  END lane1_data[36]
  PIN lane1_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 66.576 0.192 66.600 ;
    END
  END lane1_data[37]
  PIN lane1_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 66.096 0.192 66.120 ;
    END
  END lane1_data[38]
  PIN lane1_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 65.616 0.192 65.640 ;
    END
  END lane1_data[39]
  PIN lane2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 53.136 0.192 53.160 ;
    END
  END lane2_data[0]
  PIN lane2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 52.656 0.192 52.680 ;
    END
  END lane2_data[1]
  PIN lane2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 52.176 0.192 52.200 ;
    END
  END lane2_data[2]
  PIN lane2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 51.696 0.192 51.720 ;
    END
  END lane2_data[3]
  PIN lane2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 51.216 0.192 51.240 ;
    END
  END lane2_data[4]
  PIN lane2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 50.736 0.192 50.760 ;
    END
  END lane2_data[5]
  PIN lane2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 50.256 0.192 50.280 ;
    END
  END lane2_data[6]
  PIN lane2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.776 0.192 49.800 ;
    END
  END lane2_data[7]
  PIN lane2_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.296 0.192 49.320 ;
    END
  END lane2_data[8]
  PIN lane2_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 48.816 0.192 48.840 ;
    END
  END lane2_data[9]
  PIN lane2_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 48.336 0.192 48.360 ;
    END
  END lane2_data[10]
  PIN lane2_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 47.856 0.192 47.880 ;
    END
  END lane2_data[11]
  PIN lane2_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 47.376 0.192 47.400 ;
    END
  END lane2_data[12]
  PIN lane2_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 46.896 0.192 46.920 ;
    END
  END lane2_data[13]
  PIN lane2_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 46.416 0.192 46.440 ;
    END
  END lane2_data[14]
  PIN lane2_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 45.936 0.192 45.960 ;
    END
  END lane2_data[15]
  PIN lane2_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 45.456 0.192 45.480 ;
    END
  END lane2_data[16]
  PIN lane2_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.976 0.192 45.000 ;
    END
  END lane2_data[17]
  PIN lane2_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.496 0.192 44.520 ;
    END
  END lane2_data[18]
  PIN lane2_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.016 0.192 44.040 ;
    END
  END lane2_data[19]
  PIN fwd_clk[2]
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 43.536 0.192 43.560 ;
    END
  END fwd_clk[2]
  PIN lane2_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 43.056 0.192 43.080 ;
    END
  END lane2_data[20]
  PIN lane2_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 42.576 0.192 42.600 ;
    END
  END lane2_data[21]
  PIN lane2_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 42.096 0.192 42.120 ;
    END
  END lane2_data[22]
  PIN lane2_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 41.616 0.192 41.640 ;
    END
  END lane2_data[23]
  PIN lane2_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 41.136 0.192 41.160 ;
    END
  END lane2_data[24]
  PIN lane2_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 40.656 0.192 40.680 ;
    END
  END lane2_data[25]
  PIN lane2_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 40.176 0.192 40.200 ;
    END
  END lane2_data[26]
  PIN lane2_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 39.696 0.192 39.720 ;
    END
  END lane2_data[27]
  PIN lane2_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 39.216 0.192 39.240 ;
    END
  END lane2_data[28]
  PIN lane2_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 38.736 0.192 38.760 ;
    END
  END lane2_data[29]
  PIN lane2_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 38.256 0.192 38.280 ;
    END
  END lane2_data[30]
  PIN lane2_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 37.776 0.192 37.800 ;
    END
  END lane2_data[31]
  PIN lane2_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 37.296 0.192 37.320 ;
    END
  END lane2_data[32]
  PIN lane2_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 36.816 0.192 36.840 ;
    END
  END lane2_data[33]
  PIN lane2_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 36.336 0.192 36.360 ;
    END
  END lane2_data[34]
  PIN lane2_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 35.856 0.192 35.880 ;
    END
  END lane2_data[35]
  PIN lane2_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 35.376 0.192 35.400 ;
    END
  END lane2_data[36]
  PIN lane2_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 34.896 0.192 34.920 ;
    END
  END lane2_data[37]
  PIN lane2_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 34.416 0.192 34.440 ;
    END
  END lane2_data[38]
  PIN lane2_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 33.936 0.192 33.960 ;
    END
  END lane2_data[39]
  PIN lane3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.936 0.192 27.960 ;
    END
  END lane3_data[0]
  PIN lane3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.456 0.192 27.480 ;
    END
  END lane3_data[1]
  PIN lane3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.976 0.192 27.000 ;
    END
  END lane3_data[2]
  PIN lane3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.496 0.192 26.520 ;
    END
  END lane3_data[3]
  PIN lane3_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.016 0.192 26.040 ;
    END
  END lane3_data[4]
  PIN lane3_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.536 0.192 25.560 ;
    END
  END lane3_data[5]
  PIN lane3_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.056 0.192 25.080 ;
    END
  END lane3_data[6]
  PIN lane3_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.576 0.192 24.600 ;
    END
  END lane3_data[7]
  PIN lane3_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.096 0.192 24.120 ;
    END
  END lane3_data[8]
  PIN lane3_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.616 0.192 23.640 ;
    END
  END lane3_data[9]
  PIN lane3_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.136 0.192 23.160 ;
    END
  END lane3_data[10]
  PIN lane3_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.656 0.192 22.680 ;
    END
  END lane3_data[11]
  PIN lane3_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.176 0.192 22.200 ;
    END
  END lane3_data[12]
  PIN lane3_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.696 0.192 21.720 ;
    END
  END lane3_data[13]
  PIN lane3_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.216 0.192 21.240 ;
    END
  END lane3_data[14]
  PIN lane3_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.736 0.192 20.760 ;
    END
  END lane3_data[15]
  PIN lane3_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.256 0.192 20.280 ;
    END
  END lane3_data[16]
  PIN lane3_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.776 0.192 19.800 ;
    END
  END lane3_data[17]
  PIN lane3_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.296 0.192 19.320 ;
    END
  END lane3_data[18]
  PIN lane3_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.816 0.192 18.840 ;
    END
  END lane3_data[19]
  PIN fwd_clk[3]
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.336 0.192 18.360 ;
    END
  END fwd_clk[3]
  PIN lane3_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.856 0.192 17.880 ;
    END
  END lane3_data[20]
  PIN lane3_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.376 0.192 17.400 ;
    END
  END lane3_data[21]
  PIN lane3_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.896 0.192 16.920 ;
    END
  END lane3_data[22]
  PIN lane3_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.416 0.192 16.440 ;
    END
  END lane3_data[23]
  PIN lane3_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.936 0.192 15.960 ;
    END
  END lane3_data[24]
  PIN lane3_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.456 0.192 15.480 ;
    END
  END lane3_data[25]
  PIN lane3_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.976 0.192 15.000 ;
    END
  END lane3_data[26]
  PIN lane3_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.496 0.192 14.520 ;
    END
  END lane3_data[27]
  PIN lane3_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.016 0.192 14.040 ;
    END
  END lane3_data[28]
  PIN lane3_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.536 0.192 13.560 ;
    END
  END lane3_data[29]
  PIN lane3_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.056 0.192 13.080 ;
    END
  END lane3_data[30]
  PIN lane3_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.576 0.192 12.600 ;
    END
  END lane3_data[31]
  PIN lane3_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.096 0.192 12.120 ;
    END
  END lane3_data[32]
  PIN lane3_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.616 0.192 11.640 ;
    END
  END lane3_data[33]
  PIN lane3_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.136 0.192 11.160 ;
    END
  END lane3_data[34]
  PIN lane3_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.656 0.192 10.680 ;
    END
  END lane3_data[35]
  PIN lane3_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.176 0.192 10.200 ;
    END
  END lane3_data[36]
  PIN lane3_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.696 0.192 9.720 ;
    END
  END lane3_data[37]
  PIN lane3_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.216 0.192 9.240 ;
    END
  END lane3_data[38]
  PIN lane3_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.736 0.192 8.760 ;
    END
  END lane3_data[39]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 118.800 125.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 118.800 125.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 118.800 125.000 ;
    LAYER M4 ;
      RECT 0.400 0.000 118.800 125.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 118.800 125.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 118.800 125.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 118.800 125.000 ;
  END
END otl4_phy_tx

END LIBRARY

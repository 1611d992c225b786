VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO serdes_rx_phy
  CLASS BLOCK ;
  FOREIGN serdes_rx_phy 0 0 ;
  ORIGIN 0 0 ;
  SIZE 50.000 BY 110.000 ;
  SYMMETRY X Y ;
  PIN rx_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 101.472 50.000 101.496 ;
    END
  END rx_clk
  PIN rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 100.944 50.000 100.968 ;
    END
  END rx_valid
  PIN rx_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 100.416 50.000 100.440 ;
    END
  END rx_data[127]
  PIN rx_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 99.888 50.000 99.912 ;
    END
  END rx_data[126]
  PIN rx_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 99.360 50.000 99.384 ;
    END
  END rx_data[125]
  PIN rx_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 98.832 50.000 98.856 ;
    END
  END rx_data[124]
  PIN rx_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 98.304 50.000 98.328 ;
    END
  END rx_data[123]
  PIN rx_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 97.776 50.000 97.800 ;
    END
  END rx_data[122]
  PIN rx_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 97.248 50.000 97.272 ;
    END
  END rx_data[121]
  PIN rx_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 96.720 50.000 96.744 ;
    END
  END rx_data[120]
  PIN rx_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 96.192 50.000 96.216 ;
    END
  END rx_data[119]
  PIN rx_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 95.664 50.000 95.688 ;
    END
  END rx_data[118]
  PIN rx_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 95.136 50.000 95.160 ;
    END
  END rx_data[117]
  PIN rx_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 94.608 50.000 94.632 ;
    END
  END rx_data[116]
  PIN rx_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 94.080 50.000 94.104 ;
    END
  END rx_data[115]
  PIN rx_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 93.552 50.000 93.576 ;
    END
  END rx_data[114]
  PIN rx_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 93.024 50.000 93.048 ;
    END
  END rx_data[113]
  PIN rx_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 92.496 50.000 92.520 ;
    END
  END rx_data[112]
  PIN rx_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 91.968 50.000 91.992 ;
    END
  END rx_data[111]
  PIN rx_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 91.440 50.000 91.464 ;
    END
  END rx_data[110]
  PIN rx_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 90.912 50.000 90.936 ;
    END
  END rx_data[109]
  PIN rx_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 90.384 50.000 90.408 ;
    END
  END rx_data[108]
  PIN rx_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 89.856 50.000 89.880 ;
    END
  END rx_data[107]
  PIN rx_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 89.328 50.000 89.352 ;
    END
  END rx_data[106]
  PIN rx_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 88.800 50.000 88.824 ;
    END
  END rx_data[105]
  PIN rx_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 88.272 50.000 88.296 ;
    END
  END rx_data[104]
  PIN rx_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 87.744 50.000 87.768 ;
    END
  END rx_data[103]
  PIN rx_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 87.216 50.000 87.240 ;
    END
  END rx_data[102]
  PIN rx_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 86.688 50.000 86.712 ;
    END
  END rx_data[101]
  PIN rx_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 86.160 50.000 86.184 ;
    END
  END rx_data[100]
  PIN rx_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 85.632 50.000 85.656 ;
    END
  END rx_data[99]
  PIN rx_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 85.104 50.000 85.128 ;
    END
  END rx_data[98]
  PIN rx_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 84.576 50.000 84.600 ;
    END
  END rx_data[97]
  PIN rx_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 84.048 50.000 84.072 ;
    END
  END rx_data[96]
  PIN rx_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 83.520 50.000 83.544 ;
    END
  END rx_data[95]
  PIN rx_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 82.992 50.000 83.016 ;
    END
  END rx_data[94]
  PIN rx_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 82.464 50.000 82.488 ;
    END
  END rx_data[93]
  PIN rx_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 81.936 50.000 81.960 ;
    END
  END rx_data[92]
  PIN rx_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 81.408 50.000 81.432 ;
    END
  END rx_data[91]
  PIN rx_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 80.880 50.000 80.904 ;
    END
  END rx_data[90]
  PIN rx_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 80.352 50.000 80.376 ;
    END
  END rx_data[89]
  PIN rx_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 79.824 50.000 79.848 ;
    END
  END rx_data[88]
  PIN rx_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 79.296 50.000 79.320 ;
    END
  END rx_data[87]
  PIN rx_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 78.768 50.000 78.792 ;
    END
  END rx_data[86]
  PIN rx_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 78.240 50.000 78.264 ;
    END
  END rx_data[85]
  PIN rx_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 77.712 50.000 77.736 ;
    END
  END rx_data[84]
  PIN rx_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 77.184 50.000 77.208 ;
    END
  END rx_data[83]
  PIN rx_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 76.656 50.000 76.680 ;
    END
  END rx_data[82]
  PIN rx_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 76.128 50.000 76.152 ;
    END
  END rx_data[81]
  PIN rx_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 75.600 50.000 75.624 ;
    END
  END rx_data[80]
  PIN rx_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 75.072 50.000 75.096 ;
    END
  END rx_data[79]
  PIN rx_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 74.544 50.000 74.568 ;
    END
  END rx_data[78]
  PIN rx_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 74.016 50.000 74.040 ;
    END
  END rx_data[77]
  PIN rx_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 73.488 50.000 73.512 ;
    END
  END rx_data[76]
  PIN rx_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 72.960 50.000 72.984 ;
    END
  END rx_data[75]
  PIN rx_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 72.432 50.000 72.456 ;
    END
  END rx_data[74]
  PIN rx_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 71.904 50.000 71.928 ;
    END
  END rx_data[73]
  PIN rx_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 71.376 50.000 71.400 ;
    END
  END rx_data[72]
  PIN rx_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 70.848 50.000 70.872 ;
    END
  END rx_data[71]
  PIN rx_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 70.320 50.000 70.344 ;
    END
  END rx_data[70]
  PIN rx_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 69.792 50.000 69.816 ;
    END
  END rx_data[69]
  PIN rx_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 69.264 50.000 69.288 ;
    END
  END rx_data[68]
  PIN rx_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 68.736 50.000 68.760 ;
    END
  END rx_data[67]
  PIN rx_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 68.208 50.000 68.232 ;
    END
  END rx_data[66]
  PIN rx_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 67.680 50.000 67.704 ;
    END
  END rx_data[65]
  PIN rx_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 67.152 50.000 67.176 ;
    END
  END rx_data[64]
  PIN rx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 66.624 50.000 66.648 ;
    END
  END rx_data[63]
  PIN rx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 66.096 50.000 66.120 ;
    END
  END rx_data[62]
  PIN rx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 65.568 50.000 65.592 ;
    END
  END rx_data[61]
  PIN rx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 65.040 50.000 65.064 ;
    END
  END rx_data[60]
  PIN rx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 64.512 50.000 64.536 ;
    END
  END rx_data[59]
  PIN rx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 63.984 50.000 64.008 ;
    END
  END rx_data[58]
  PIN rx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 63.456 50.000 63.480 ;
    END
  END rx_data[57]
  PIN rx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 62.928 50.000 62.952 ;
    END
  END rx_data[56]
  PIN rx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 62.400 50.000 62.424 ;
    END
  END rx_data[55]
  PIN rx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 61.872 50.000 61.896 ;
    END
  END rx_data[54]
  PIN rx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 61.344 50.000 61.368 ;
    END
  END rx_data[53]
  PIN rx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 60.816 50.000 60.840 ;
    END
  END rx_data[52]
  PIN rx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 60.288 50.000 60.312 ;
    END
  END rx_data[51]
  PIN rx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 59.760 50.000 59.784 ;
    END
  END rx_data[50]
  PIN rx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 59.232 50.000 59.256 ;
    END
  END rx_data[49]
  PIN rx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 58.704 50.000 58.728 ;
    END
  END rx_data[48]
  PIN rx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 58.176 50.000 58.200 ;
    END
  END rx_data[47]
  PIN rx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 57.648 50.000 57.672 ;
    END
  END rx_data[46]
  PIN rx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 57.120 50.000 57.144 ;
    END
  END rx_data[45]
  PIN rx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 56.592 50.000 56.616 ;
    END
  END rx_data[44]
  PIN rx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 56.064 50.000 56.088 ;
    END
  END rx_data[43]
  PIN rx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 55.536 50.000 55.560 ;
    END
  END rx_data[42]
  PIN rx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 55.008 50.000 55.032 ;
    END
  END rx_data[41]
  PIN rx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 54.480 50.000 54.504 ;
    END
  END rx_data[40]
  PIN rx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 53.952 50.000 53.976 ;
    END
  END rx_data[39]
  PIN rx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 53.424 50.000 53.448 ;
    END
  END rx_data[38]
  PIN rx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 52.896 50.000 52.920 ;
    END
  END rx_data[37]
  PIN rx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 52.368 50.000 52.392 ;
    END
  END rx_data[36]
  PIN rx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 51.840 50.000 51.864 ;
    END
  END rx_data[35]
  PIN rx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 51.312 50.000 51.336 ;
    END
  END rx_data[34]
  PIN rx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 50.784 50.000 50.808 ;
    END
  END rx_data[33]
  PIN rx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 50.256 50.000 50.280 ;
    END
  END rx_data[32]
  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 49.728 50.000 49.752 ;
    END
  END rx_data[31]
  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 49.200 50.000 49.224 ;
    END
  END rx_data[30]
  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 48.672 50.000 48.696 ;
    END
  END rx_data[29]
  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 48.144 50.000 48.168 ;
    END
  END rx_data[28]
  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 47.616 50.000 47.640 ;
    END
  END rx_data[27]
  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 47.088 50.000 47.112 ;
    END
  END rx_data[26]
  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 46.560 50.000 46.584 ;
    END
  END rx_data[25]
  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 46.032 50.000 46.056 ;
    END
  END rx_data[24]
  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 45.504 50.000 45.528 ;
    END
  END rx_data[23]
  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 44.976 50.000 45.000 ;
    END
  END rx_data[22]
  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 44.448 50.000 44.472 ;
    END
  END rx_data[21]
  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 43.920 50.000 43.944 ;
    END
  END rx_data[20]
  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 43.392 50.000 43.416 ;
    END
  END rx_data[19]
  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 42.864 50.000 42.888 ;
    END
  END rx_data[18]
  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 42.336 50.000 42.360 ;
    END
  END rx_data[17]
  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 41.808 50.000 41.832 ;
    END
  END rx_data[16]
  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 41.280 50.000 41.304 ;
    END
  END rx_data[15]
  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 40.752 50.000 40.776 ;
    END
  END rx_data[14]
  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 40.224 50.000 40.248 ;
    END
  END rx_data[13]
  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 39.696 50.000 39.720 ;
    END
  END rx_data[12]
  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 39.168 50.000 39.192 ;
    END
  END rx_data[11]
  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 38.640 50.000 38.664 ;
    END
  END rx_data[10]
  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 38.112 50.000 38.136 ;
    END
  END rx_data[9]
  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 37.584 50.000 37.608 ;
    END
  END rx_data[8]
  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 37.056 50.000 37.080 ;
    END
  END rx_data[7]
  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 36.528 50.000 36.552 ;
    END
  END rx_data[6]
  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 36.000 50.000 36.024 ;
    END
  END rx_data[5]
  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 35.472 50.000 35.496 ;
    END
  END rx_data[4]
  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 34.944 50.000 34.968 ;
    END
  END rx_data[3]
  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 34.416 50.000 34.440 ;
    END
  END rx_data[2]
  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 33.888 50.000 33.912 ;
    END
  END rx_data[1]
  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 33.360 50.000 33.384 ;
    END
  END rx_data[0]
  PIN rx_locked
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 32.304 50.000 32.328 ;
    END
  END rx_locked
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 31.776 50.000 31.800 ;
    END
  END reg_ack
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 31.248 50.000 31.272 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 30.720 50.000 30.744 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 30.192 50.000 30.216 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 29.664 50.000 29.688 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 29.136 50.000 29.160 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 28.608 50.000 28.632 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 28.080 50.000 28.104 ;
    END
  END reg_rdata[9]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 27.552 50.000 27.576 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 27.024 50.000 27.048 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 26.496 50.000 26.520 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 25.968 50.000 25.992 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 25.440 50.000 25.464 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 24.912 50.000 24.936 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 24.384 50.000 24.408 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 23.856 50.000 23.880 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 23.328 50.000 23.352 ;
    END
  END reg_rdata[0]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 22.800 50.000 22.824 ;
    END
  END reg_req
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 22.272 50.000 22.296 ;
    END
  END reg_write
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 21.744 50.000 21.768 ;
    END
  END reg_addr[7]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 21.216 50.000 21.240 ;
    END
  END reg_addr[6]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 20.688 50.000 20.712 ;
    END
  END reg_addr[5]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 20.160 50.000 20.184 ;
    END
  END reg_addr[4]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 19.632 50.000 19.656 ;
    END
  END reg_addr[3]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 19.104 50.000 19.128 ;
    END
  END reg_addr[2]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 18.576 50.000 18.600 ;
    END
  END reg_addr[1]
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 18.048 50.000 18.072 ;
    END
  END reg_addr[0]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 17.520 50.000 17.544 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 16.992 50.000 17.016 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 16.464 50.000 16.488 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 15.936 50.000 15.960 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 15.408 50.000 15.432 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 14.880 50.000 14.904 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 14.352 50.000 14.376 ;
    END
  END reg_wdata[9]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 13.824 50.000 13.848 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 13.296 50.000 13.320 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 12.768 50.000 12.792 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 12.240 50.000 12.264 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 11.712 50.000 11.736 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 11.184 50.000 11.208 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 10.656 50.000 10.680 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 10.128 50.000 10.152 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 9.600 50.000 9.624 ;
    END
  END reg_wdata[0]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 8.544 50.000 8.568 ;
    END
  END rst_n
  PIN rx_p
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER M4 ;
        RECT 0.000 55.968 0.240 55.992 ;
    END
  END rx_p
  PIN rx_n
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER M4 ;
        RECT 0.000 54.000 0.240 54.024 ;
    END
  END rx_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 11.200 50.000 12.800 ;
        RECT 0.000 23.200 50.000 24.800 ;
        RECT 0.000 35.200 50.000 36.800 ;
        RECT 0.000 47.200 50.000 48.800 ;
        RECT 0.000 59.200 50.000 60.800 ;
        RECT 0.000 71.200 50.000 72.800 ;
        RECT 0.000 83.200 50.000 84.800 ;
        RECT 0.000 95.200 50.000 96.800 ;
        RECT 0.000 107.200 50.000 108.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 7.200 50.000 8.800 ;
        RECT 0.000 19.200 50.000 20.800 ;
        RECT 0.000 31.200 50.000 32.800 ;
        RECT 0.000 43.200 50.000 44.800 ;
        RECT 0.000 55.200 50.000 56.800 ;
        RECT 0.000 67.200 50.000 68.800 ;
        RECT 0.000 79.200 50.000 80.800 ;
        RECT 0.000 91.200 50.000 92.800 ;
        RECT 0.000 103.200 50.000 104.800 ;
    END
  END VSS
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 3.200 50.000 4.800 ;
        RECT 0.000 15.200 50.000 16.800 ;
        RECT 0.000 27.200 50.000 28.800 ;
        RECT 0.000 39.200 50.000 40.800 ;
        RECT 0.000 51.200 50.000 52.800 ;
        RECT 0.000 63.200 50.000 64.800 ;
        RECT 0.000 75.200 50.000 76.800 ;
        RECT 0.000 87.200 50.000 88.800 ;
        RECT 0.000 99.200 50.000 100.800 ;
    END
  END VDDA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 50.000 110.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 50.000 110.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 50.000 110.000 ;
    LAYER M4 ;
      RECT 0.288 0.000 49.712 110.000 ;
      RECT 49.712 0.000 50.000 8.496 ;
      RECT 49.712 8.616 50.000 9.552 ;
      RECT 49.712 9.672 50.000 10.080 ;
      RECT 49.712 10.200 50.000 10.608 ;
      RECT 49.712 10.728 50.000 11.136 ;
      RECT 49.712 11.256 50.000 11.664 ;
      RECT 49.712 11.784 50.000 12.192 ;
      RECT 49.712 12.312 50.000 12.720 ;
      RECT 49.712 12.840 50.000 13.248 ;
      RECT 49.712 13.368 50.000 13.776 ;
      RECT 49.712 13.896 50.000 14.304 ;
      RECT 49.712 14.424 50.000 14.832 ;
      RECT 49.712 14.952 50.000 15.360 ;
      RECT 49.712 15.480 50.000 15.888 ;
      RECT 49.712 16.008 50.000 16.416 ;
      RECT 49.712 16.536 50.000 16.944 ;
      RECT 49.712 17.064 50.000 17.472 ;
      RECT 49.712 17.592 50.000 18.000 ;
      RECT 49.712 18.120 50.000 18.528 ;
      RECT 49.712 18.648 50.000 19.056 ;
      RECT 49.712 19.176 50.000 19.584 ;
      RECT 49.712 19.704 50.000 20.112 ;
      RECT 49.712 20.232 50.000 20.640 ;
      RECT 49.712 20.760 50.000 21.168 ;
      RECT 49.712 21.288 50.000 21.696 ;
      RECT 49.712 21.816 50.000 22.224 ;
      RECT 49.712 22.344 50.000 22.752 ;
      RECT 49.712 22.872 50.000 23.280 ;
      RECT 49.712 23.400 50.000 23.808 ;
      RECT 49.712 23.928 50.000 24.336 ;
      RECT 49.712 24.456 50.000 24.864 ;
      RECT 49.712 24.984 50.000 25.392 ;
      RECT 49.712 25.512 50.000 25.920 ;
      RECT 49.712 26.040 50.000 26.448 ;
      RECT 49.712 26.568 50.000 26.976 ;
      RECT 49.712 27.096 50.000 27.504 ;
      RECT 49.712 27.624 50.000 28.032 ;
      RECT 49.712 28.152 50.000 28.560 ;
      RECT 49.712 28.680 50.000 29.088 ;
      RECT 49.712 29.208 50.000 29.616 ;
      RECT 49.712 29.736 50.000 30.144 ;
      RECT 49.712 30.264 50.000 30.672 ;
      RECT 49.712 30.792 50.000 31.200 ;
      RECT 49.712 31.320 50.000 31.728 ;
      RECT 49.712 31.848 50.000 32.256 ;
      RECT 49.712 32.376 50.000 33.312 ;
      RECT 49.712 33.432 50.000 33.840 ;
      RECT 49.712 33.960 50.000 34.368 ;
      RECT 49.712 34.488 50.000 34.896 ;
      RECT 49.712 35.016 50.000 35.424 ;
      RECT 49.712 35.544 50.000 35.952 ;
      RECT 49.712 36.072 50.000 36.480 ;
      RECT 49.712 36.600 50.000 37.008 ;
      RECT 49.712 37.128 50.000 37.536 ;
      RECT 49.712 37.656 50.000 38.064 ;
      RECT 49.712 38.184 50.000 38.592 ;
      RECT 49.712 38.712 50.000 39.120 ;
      RECT 49.712 39.240 50.000 39.648 ;
      RECT 49.712 39.768 50.000 40.176 ;
      RECT 49.712 40.296 50.000 40.704 ;
      RECT 49.712 40.824 50.000 41.232 ;
      RECT 49.712 41.352 50.000 41.760 ;
      RECT 49.712 41.880 50.000 42.288 ;
      RECT 49.712 42.408 50.000 42.816 ;
      RECT 49.712 42.936 50.000 43.344 ;
      RECT 49.712 43.464 50.000 43.872 ;
      RECT 49.712 43.992 50.000 44.400 ;
      RECT 49.712 44.520 50.000 44.928 ;
      RECT 49.712 45.048 50.000 45.456 ;
      RECT 49.712 45.576 50.000 45.984 ;
      RECT 49.712 46.104 50.000 46.512 ;
      RECT 49.712 46.632 50.000 47.040 ;
      RECT 49.712 47.160 50.000 47.568 ;
      RECT 49.712 47.688 50.000 48.096 ;
      RECT 49.712 48.216 50.000 48.624 ;
      RECT 49.712 48.744 50.000 49.152 ;
      RECT 49.712 49.272 50.000 49.680 ;
      RECT 49.712 49.800 50.000 50.208 ;
      RECT 49.712 50.328 50.000 50.736 ;
      RECT 49.712 50.856 50.000 51.264 ;
      RECT 49.712 51.384 50.000 51.792 ;
      RECT 49.712 51.912 50.000 52.320 ;
      RECT 49.712 52.440 50.000 52.848 ;
      RECT 49.712 52.968 50.000 53.376 ;
      RECT 49.712 53.496 50.000 53.904 ;
      RECT 49.712 54.024 50.000 54.432 ;
      RECT 49.712 54.552 50.000 54.960 ;
      RECT 49.712 55.080 50.000 55.488 ;
      RECT 49.712 55.608 50.000 56.016 ;
      RECT 49.712 56.136 50.000 56.544 ;
      RECT 49.712 56.664 50.000 57.072 ;
      RECT 49.712 57.192 50.000 57.600 ;
      RECT 49.712 57.720 50.000 58.128 ;
      RECT 49.712 58.248 50.000 58.656 ;
      RECT 49.712 58.776 50.000 59.184 ;
      RECT 49.712 59.304 50.000 59.712 ;
      RECT 49.712 59.832 50.000 60.240 ;
      RECT 49.712 60.360 50.000 60.768 ;
      RECT 49.712 60.888 50.000 61.296 ;
      RECT 49.712 61.416 50.000 61.824 ;
      RECT 49.712 61.944 50.000 62.352 ;
      RECT 49.712 62.472 50.000 62.880 ;
      RECT 49.712 63.000 50.000 63.408 ;
      RECT 49.712 63.528 50.000 63.936 ;
      RECT 49.712 64.056 50.000 64.464 ;
      RECT 49.712 64.584 50.000 64.992 ;
      RECT 49.712 65.112 50.000 65.520 ;
      RECT 49.712 65.640 50.000 66.048 ;
      RECT 49.712 66.168 50.000 66.576 ;
      RECT 49.712 66.696 50.000 67.104 ;
      RECT 49.712 67.224 50.000 67.632 ;
      RECT 49.712 67.752 50.000 68.160 ;
      RECT 49.712 68.280 50.000 68.688 ;
      RECT 49.712 68.808 50.000 69.216 ;
      RECT 49.712 69.336 50.000 69.744 ;
      RECT 49.712 69.864 50.000 70.272 ;
      RECT 49.712 70.392 50.000 70.800 ;
      RECT 49.712 70.920 50.000 71.328 ;
      RECT 49.712 71.448 50.000 71.856 ;
      RECT 49.712 71.976 50.000 72.384 ;
      RECT 49.712 72.504 50.000 72.912 ;
      RECT 49.712 73.032 50.000 73.440 ;
      RECT 49.712 73.560 50.000 73.968 ;
      RECT 49.712 74.088 50.000 74.496 ;
      RECT 49.712 74.616 50.000 75.024 ;
      RECT 49.712 75.144 50.000 75.552 ;
      RECT 49.712 75.672 50.000 76.080 ;
      RECT 49.712 76.200 50.000 76.608 ;
      RECT 49.712 76.728 50.000 77.136 ;
      RECT 49.712 77.256 50.000 77.664 ;
      RECT 49.712 77.784 50.000 78.192 ;
      RECT 49.712 78.312 50.000 78.720 ;
      RECT 49.712 78.840 50.000 79.248 ;
      RECT 49.712 79.368 50.000 79.776 ;
      RECT 49.712 79.896 50.000 80.304 ;
      RECT 49.712 80.424 50.000 80.832 ;
      RECT 49.712 80.952 50.000 81.360 ;
      RECT 49.712 81.480 50.000 81.888 ;
      RECT 49.712 82.008 50.000 82.416 ;
      RECT 49.712 82.536 50.000 82.944 ;
      RECT 49.712 83.064 50.000 83.472 ;
      RECT 49.712 83.592 50.000 84.000 ;
      RECT 49.712 84.120 50.000 84.528 ;
      RECT 49.712 84.648 50.000 85.056 ;
      RECT 49.712 85.176 50.000 85.584 ;
      RECT 49.712 85.704 50.000 86.112 ;
      RECT 49.712 86.232 50.000 86.640 ;
      RECT 49.712 86.760 50.000 87.168 ;
      RECT 49.712 87.288 50.000 87.696 ;
      RECT 49.712 87.816 50.000 88.224 ;
      RECT 49.712 88.344 50.000 88.752 ;
      RECT 49.712 88.872 50.000 89.280 ;
      RECT 49.712 89.400 50.000 89.808 ;
      RECT 49.712 89.928 50.000 90.336 ;
      RECT 49.712 90.456 50.000 90.864 ;
      RECT 49.712 90.984 50.000 91.392 ;
      RECT 49.712 91.512 50.000 91.920 ;
      RECT 49.712 92.040 50.000 92.448 ;
      RECT 49.712 92.568 50.000 92.976 ;
      RECT 49.712 93.096 50.000 93.504 ;
      RECT 49.712 93.624 50.000 94.032 ;
      RECT 49.712 94.152 50.000 94.560 ;
      RECT 49.712 94.680 50.000 95.088 ;
      RECT 49.712 95.208 50.000 95.616 ;
      RECT 49.712 95.736 50.000 96.144 ;
      RECT 49.712 96.264 50.000 96.672 ;
      RECT 49.712 96.792 50.000 97.200 ;
      RECT 49.712 97.320 50.000 97.728 ;
      RECT 49.712 97.848 50.000 98.256 ;
      RECT 49.712 98.376 50.000 98.784 ;
      RECT 49.712 98.904 50.000 99.312 ;
      RECT 49.712 99.432 50.000 99.840 ;
      RECT 49.712 99.960 50.000 100.368 ;
      RECT 49.712 100.488 50.000 100.896 ;
      RECT 49.712 101.016 50.000 101.424 ;
      RECT 49.712 101.544 50.000 110.000 ;
      RECT 0.000 0.000 0.288 53.952 ;
      RECT 0.000 54.072 0.288 55.920 ;
      RECT 0.000 56.040 0.288 110.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 50.000 110.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 50.000 110.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 50.000 110.000 ;
  END
END serdes_rx_phy

END LIBRARY

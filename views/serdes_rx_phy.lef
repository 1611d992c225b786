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
      RECT 0.312 0.000 49.688 110.000 ;
      RECT 49.688 0.000 50.000 8.472 ;
      RECT 49.688 8.640 50.000 9.528 ;
      RECT 49.688 9.696 50.000 10.056 ;
      RECT 49.688 10.224 50.000 10.584 ;
      RECT 49.688 10.752 50.000 11.112 ;
      RECT 49.688 11.280 50.000 11.640 ;
      RECT 49.688 11.808 50.000 12.168 ;
      RECT 49.688 12.336 50.000 12.696 ;
      RECT 49.688 12.864 50.000 13.224 ;
      RECT 49.688 13.392 50.000 13.752 ;
      RECT 49.688 13.920 50.000 14.280 ;
      RECT 49.688 14.448 50.000 14.808 ;
      RECT 49.688 14.976 50.000 15.336 ;
      RECT 49.688 15.504 50.000 15.864 ;
      RECT 49.688 16.032 50.000 16.392 ;
      RECT 49.688 16.560 50.000 16.920 ;
      RECT 49.688 17.088 50.000 17.448 ;
      RECT 49.688 17.616 50.000 17.976 ;
      RECT 49.688 18.144 50.000 18.504 ;
      RECT 49.688 18.672 50.000 19.032 ;
      RECT 49.688 19.200 50.000 19.560 ;
      RECT 49.688 19.728 50.000 20.088 ;
      RECT 49.688 20.256 50.000 20.616 ;
      RECT 49.688 20.784 50.000 21.144 ;
      RECT 49.688 21.312 50.000 21.672 ;
      RECT 49.688 21.840 50.000 22.200 ;
      RECT 49.688 22.368 50.000 22.728 ;
      RECT 49.688 22.896 50.000 23.256 ;
      RECT 49.688 23.424 50.000 23.784 ;
      RECT 49.688 23.952 50.000 24.312 ;
      RECT 49.688 24.480 50.000 24.840 ;
      RECT 49.688 25.008 50.000 25.368 ;
      RECT 49.688 25.536 50.000 25.896 ;
      RECT 49.688 26.064 50.000 26.424 ;
      RECT 49.688 26.592 50.000 26.952 ;
      RECT 49.688 27.120 50.000 27.480 ;
      RECT 49.688 27.648 50.000 28.008 ;
      RECT 49.688 28.176 50.000 28.536 ;
      RECT 49.688 28.704 50.000 29.064 ;
      RECT 49.688 29.232 50.000 29.592 ;
      RECT 49.688 29.760 50.000 30.120 ;
      RECT 49.688 30.288 50.000 30.648 ;
      RECT 49.688 30.816 50.000 31.176 ;
      RECT 49.688 31.344 50.000 31.704 ;
      RECT 49.688 31.872 50.000 32.232 ;
      RECT 49.688 32.400 50.000 33.288 ;
      RECT 49.688 33.456 50.000 33.816 ;
      RECT 49.688 33.984 50.000 34.344 ;
      RECT 49.688 34.512 50.000 34.872 ;
      RECT 49.688 35.040 50.000 35.400 ;
      RECT 49.688 35.568 50.000 35.928 ;
      RECT 49.688 36.096 50.000 36.456 ;
      RECT 49.688 36.624 50.000 36.984 ;
      RECT 49.688 37.152 50.000 37.512 ;
      RECT 49.688 37.680 50.000 38.040 ;
      RECT 49.688 38.208 50.000 38.568 ;
      RECT 49.688 38.736 50.000 39.096 ;
      RECT 49.688 39.264 50.000 39.624 ;
      RECT 49.688 39.792 50.000 40.152 ;
      RECT 49.688 40.320 50.000 40.680 ;
      RECT 49.688 40.848 50.000 41.208 ;
      RECT 49.688 41.376 50.000 41.736 ;
      RECT 49.688 41.904 50.000 42.264 ;
      RECT 49.688 42.432 50.000 42.792 ;
      RECT 49.688 42.960 50.000 43.320 ;
      RECT 49.688 43.488 50.000 43.848 ;
      RECT 49.688 44.016 50.000 44.376 ;
      RECT 49.688 44.544 50.000 44.904 ;
      RECT 49.688 45.072 50.000 45.432 ;
      RECT 49.688 45.600 50.000 45.960 ;
      RECT 49.688 46.128 50.000 46.488 ;
      RECT 49.688 46.656 50.000 47.016 ;
      RECT 49.688 47.184 50.000 47.544 ;
      RECT 49.688 47.712 50.000 48.072 ;
      RECT 49.688 48.240 50.000 48.600 ;
      RECT 49.688 48.768 50.000 49.128 ;
      RECT 49.688 49.296 50.000 49.656 ;
      RECT 49.688 49.824 50.000 50.184 ;
      RECT 49.688 50.352 50.000 50.712 ;
      RECT 49.688 50.880 50.000 51.240 ;
      RECT 49.688 51.408 50.000 51.768 ;
      RECT 49.688 51.936 50.000 52.296 ;
      RECT 49.688 52.464 50.000 52.824 ;
      RECT 49.688 52.992 50.000 53.352 ;
      RECT 49.688 53.520 50.000 53.880 ;
      RECT 49.688 54.048 50.000 54.408 ;
      RECT 49.688 54.576 50.000 54.936 ;
      RECT 49.688 55.104 50.000 55.464 ;
      RECT 49.688 55.632 50.000 55.992 ;
      RECT 49.688 56.160 50.000 56.520 ;
      RECT 49.688 56.688 50.000 57.048 ;
      RECT 49.688 57.216 50.000 57.576 ;
      RECT 49.688 57.744 50.000 58.104 ;
      RECT 49.688 58.272 50.000 58.632 ;
      RECT 49.688 58.800 50.000 59.160 ;
      RECT 49.688 59.328 50.000 59.688 ;
      RECT 49.688 59.856 50.000 60.216 ;
      RECT 49.688 60.384 50.000 60.744 ;
      RECT 49.688 60.912 50.000 61.272 ;
      RECT 49.688 61.440 50.000 61.800 ;
      RECT 49.688 61.968 50.000 62.328 ;
      RECT 49.688 62.496 50.000 62.856 ;
      RECT 49.688 63.024 50.000 63.384 ;
      RECT 49.688 63.552 50.000 63.912 ;
      RECT 49.688 64.080 50.000 64.440 ;
      RECT 49.688 64.608 50.000 64.968 ;
      RECT 49.688 65.136 50.000 65.496 ;
      RECT 49.688 65.664 50.000 66.024 ;
      RECT 49.688 66.192 50.000 66.552 ;
      RECT 49.688 66.720 50.000 67.080 ;
      RECT 49.688 67.248 50.000 67.608 ;
      RECT 49.688 67.776 50.000 68.136 ;
      RECT 49.688 68.304 50.000 68.664 ;
      RECT 49.688 68.832 50.000 69.192 ;
      RECT 49.688 69.360 50.000 69.720 ;
      RECT 49.688 69.888 50.000 70.248 ;
      RECT 49.688 70.416 50.000 70.776 ;
      RECT 49.688 70.944 50.000 71.304 ;
      RECT 49.688 71.472 50.000 71.832 ;
      RECT 49.688 72.000 50.000 72.360 ;
      RECT 49.688 72.528 50.000 72.888 ;
      RECT 49.688 73.056 50.000 73.416 ;
      RECT 49.688 73.584 50.000 73.944 ;
      RECT 49.688 74.112 50.000 74.472 ;
      RECT 49.688 74.640 50.000 75.000 ;
      RECT 49.688 75.168 50.000 75.528 ;
      RECT 49.688 75.696 50.000 76.056 ;
      RECT 49.688 76.224 50.000 76.584 ;
      RECT 49.688 76.752 50.000 77.112 ;
      RECT 49.688 77.280 50.000 77.640 ;
      RECT 49.688 77.808 50.000 78.168 ;
      RECT 49.688 78.336 50.000 78.696 ;
      RECT 49.688 78.864 50.000 79.224 ;
      RECT 49.688 79.392 50.000 79.752 ;
      RECT 49.688 79.920 50.000 80.280 ;
      RECT 49.688 80.448 50.000 80.808 ;
      RECT 49.688 80.976 50.000 81.336 ;
      RECT 49.688 81.504 50.000 81.864 ;
      RECT 49.688 82.032 50.000 82.392 ;
      RECT 49.688 82.560 50.000 82.920 ;
      RECT 49.688 83.088 50.000 83.448 ;
      RECT 49.688 83.616 50.000 83.976 ;
      RECT 49.688 84.144 50.000 84.504 ;
      RECT 49.688 84.672 50.000 85.032 ;
      RECT 49.688 85.200 50.000 85.560 ;
      RECT 49.688 85.728 50.000 86.088 ;
      RECT 49.688 86.256 50.000 86.616 ;
      RECT 49.688 86.784 50.000 87.144 ;
      RECT 49.688 87.312 50.000 87.672 ;
      RECT 49.688 87.840 50.000 88.200 ;
      RECT 49.688 88.368 50.000 88.728 ;
      RECT 49.688 88.896 50.000 89.256 ;
      RECT 49.688 89.424 50.000 89.784 ;
      RECT 49.688 89.952 50.000 90.312 ;
      RECT 49.688 90.480 50.000 90.840 ;
      RECT 49.688 91.008 50.000 91.368 ;
      RECT 49.688 91.536 50.000 91.896 ;
      RECT 49.688 92.064 50.000 92.424 ;
      RECT 49.688 92.592 50.000 92.952 ;
      RECT 49.688 93.120 50.000 93.480 ;
      RECT 49.688 93.648 50.000 94.008 ;
      RECT 49.688 94.176 50.000 94.536 ;
      RECT 49.688 94.704 50.000 95.064 ;
      RECT 49.688 95.232 50.000 95.592 ;
      RECT 49.688 95.760 50.000 96.120 ;
      RECT 49.688 96.288 50.000 96.648 ;
      RECT 49.688 96.816 50.000 97.176 ;
      RECT 49.688 97.344 50.000 97.704 ;
      RECT 49.688 97.872 50.000 98.232 ;
      RECT 49.688 98.400 50.000 98.760 ;
      RECT 49.688 98.928 50.000 99.288 ;
      RECT 49.688 99.456 50.000 99.816 ;
      RECT 49.688 99.984 50.000 100.344 ;
      RECT 49.688 100.512 50.000 100.872 ;
      RECT 49.688 101.040 50.000 101.400 ;
      RECT 49.688 101.568 50.000 110.000 ;
      RECT 0.000 0.000 0.312 53.928 ;
      RECT 0.000 54.096 0.312 55.896 ;
      RECT 0.000 56.064 0.312 110.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 50.000 110.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 50.000 110.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 50.000 110.000 ;
  END
END serdes_rx_phy

END LIBRARY

# Written by make views (flow/views_lef.tcl) from the final layout.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sus_node
  FOREIGN sus_node 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 215.946 BY 133.92 ;
  SYMMETRY X Y ;
  PIN ch_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.872 133.836 91.896 133.92 ;
    END
  END ch_data[0]
  PIN ch_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 133.836 79.512 133.92 ;
    END
  END ch_data[100]
  PIN ch_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 133.836 79.896 133.92 ;
    END
  END ch_data[101]
  PIN ch_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 133.836 79.992 133.92 ;
    END
  END ch_data[102]
  PIN ch_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 133.836 80.088 133.92 ;
    END
  END ch_data[103]
  PIN ch_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 133.836 80.184 133.92 ;
    END
  END ch_data[104]
  PIN ch_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 133.836 79.8 133.92 ;
    END
  END ch_data[105]
  PIN ch_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.256 133.836 80.28 133.92 ;
    END
  END ch_data[106]
  PIN ch_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 133.836 81.048 133.92 ;
    END
  END ch_data[107]
  PIN ch_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 133.836 80.376 133.92 ;
    END
  END ch_data[108]
  PIN ch_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 133.836 80.952 133.92 ;
    END
  END ch_data[109]
  PIN ch_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 133.836 80.472 133.92 ;
    END
  END ch_data[10]
  PIN ch_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.408 133.836 81.432 133.92 ;
    END
  END ch_data[110]
  PIN ch_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 133.836 80.568 133.92 ;
    END
  END ch_data[111]
  PIN ch_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.832 133.836 80.856 133.92 ;
    END
  END ch_data[112]
  PIN ch_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 133.836 81.24 133.92 ;
    END
  END ch_data[113]
  PIN ch_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 133.836 80.664 133.92 ;
    END
  END ch_data[114]
  PIN ch_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 133.836 81.624 133.92 ;
    END
  END ch_data[115]
  PIN ch_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.312 133.836 81.336 133.92 ;
    END
  END ch_data[116]
  PIN ch_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 133.836 81.72 133.92 ;
    END
  END ch_data[117]
  PIN ch_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.792 133.836 81.816 133.92 ;
    END
  END ch_data[118]
  PIN ch_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.888 133.836 81.912 133.92 ;
    END
  END ch_data[119]
  PIN ch_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 133.836 82.008 133.92 ;
    END
  END ch_data[11]
  PIN ch_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 133.836 81.144 133.92 ;
    END
  END ch_data[120]
  PIN ch_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 133.836 80.76 133.92 ;
    END
  END ch_data[121]
  PIN ch_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.504 133.836 81.528 133.92 ;
    END
  END ch_data[122]
  PIN ch_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 133.836 82.104 133.92 ;
    END
  END ch_data[123]
  PIN ch_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.176 133.836 82.2 133.92 ;
    END
  END ch_data[124]
  PIN ch_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.272 133.836 82.296 133.92 ;
    END
  END ch_data[125]
  PIN ch_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.368 133.836 82.392 133.92 ;
    END
  END ch_data[126]
  PIN ch_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 133.836 82.488 133.92 ;
    END
  END ch_data[127]
  PIN ch_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.56 133.836 82.584 133.92 ;
    END
  END ch_data[12]
  PIN ch_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.656 133.836 82.68 133.92 ;
    END
  END ch_data[13]
  PIN ch_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.752 133.836 82.776 133.92 ;
    END
  END ch_data[14]
  PIN ch_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.848 133.836 82.872 133.92 ;
    END
  END ch_data[15]
  PIN ch_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 133.836 82.968 133.92 ;
    END
  END ch_data[16]
  PIN ch_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.04 133.836 83.064 133.92 ;
    END
  END ch_data[17]
  PIN ch_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.136 133.836 83.16 133.92 ;
    END
  END ch_data[18]
  PIN ch_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.232 133.836 83.256 133.92 ;
    END
  END ch_data[19]
  PIN ch_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.328 133.836 83.352 133.92 ;
    END
  END ch_data[1]
  PIN ch_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.424 133.836 83.448 133.92 ;
    END
  END ch_data[20]
  PIN ch_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 133.836 83.544 133.92 ;
    END
  END ch_data[21]
  PIN ch_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 133.836 83.64 133.92 ;
    END
  END ch_data[22]
  PIN ch_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.712 133.836 83.736 133.92 ;
    END
  END ch_data[23]
  PIN ch_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.808 133.836 83.832 133.92 ;
    END
  END ch_data[24]
  PIN ch_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.904 133.836 83.928 133.92 ;
    END
  END ch_data[25]
  PIN ch_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 133.836 84.024 133.92 ;
    END
  END ch_data[26]
  PIN ch_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 133.836 84.12 133.92 ;
    END
  END ch_data[27]
  PIN ch_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 133.836 84.216 133.92 ;
    END
  END ch_data[28]
  PIN ch_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.288 133.836 84.312 133.92 ;
    END
  END ch_data[29]
  PIN ch_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 133.836 84.408 133.92 ;
    END
  END ch_data[2]
  PIN ch_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 133.836 84.504 133.92 ;
    END
  END ch_data[30]
  PIN ch_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.576 133.836 84.6 133.92 ;
    END
  END ch_data[31]
  PIN ch_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.672 133.836 84.696 133.92 ;
    END
  END ch_data[32]
  PIN ch_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.768 133.836 84.792 133.92 ;
    END
  END ch_data[33]
  PIN ch_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.864 133.836 84.888 133.92 ;
    END
  END ch_data[34]
  PIN ch_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.96 133.836 84.984 133.92 ;
    END
  END ch_data[35]
  PIN ch_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 133.836 85.08 133.92 ;
    END
  END ch_data[36]
  PIN ch_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 133.836 85.176 133.92 ;
    END
  END ch_data[37]
  PIN ch_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 133.836 85.272 133.92 ;
    END
  END ch_data[38]
  PIN ch_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 133.836 85.368 133.92 ;
    END
  END ch_data[39]
  PIN ch_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 133.836 85.464 133.92 ;
    END
  END ch_data[3]
  PIN ch_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 133.836 85.56 133.92 ;
    END
  END ch_data[40]
  PIN ch_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.632 133.836 85.656 133.92 ;
    END
  END ch_data[41]
  PIN ch_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 133.836 85.752 133.92 ;
    END
  END ch_data[42]
  PIN ch_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.824 133.836 85.848 133.92 ;
    END
  END ch_data[43]
  PIN ch_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 133.836 85.944 133.92 ;
    END
  END ch_data[44]
  PIN ch_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.016 133.836 86.04 133.92 ;
    END
  END ch_data[45]
  PIN ch_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.112 133.836 86.136 133.92 ;
    END
  END ch_data[46]
  PIN ch_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.208 133.836 86.232 133.92 ;
    END
  END ch_data[47]
  PIN ch_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 133.836 86.328 133.92 ;
    END
  END ch_data[48]
  PIN ch_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 133.836 86.424 133.92 ;
    END
  END ch_data[49]
  PIN ch_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 133.836 86.52 133.92 ;
    END
  END ch_data[4]
  PIN ch_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.592 133.836 86.616 133.92 ;
    END
  END ch_data[50]
  PIN ch_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 133.836 86.712 133.92 ;
    END
  END ch_data[51]
  PIN ch_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 133.836 86.808 133.92 ;
    END
  END ch_data[52]
  PIN ch_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 133.836 86.904 133.92 ;
    END
  END ch_data[53]
  PIN ch_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.976 133.836 87 133.92 ;
    END
  END ch_data[54]
  PIN ch_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 133.836 87.096 133.92 ;
    END
  END ch_data[55]
  PIN ch_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.168 133.836 87.192 133.92 ;
    END
  END ch_data[56]
  PIN ch_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 133.836 87.288 133.92 ;
    END
  END ch_data[57]
  PIN ch_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 133.836 87.384 133.92 ;
    END
  END ch_data[58]
  PIN ch_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.456 133.836 87.48 133.92 ;
    END
  END ch_data[59]
  PIN ch_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.552 133.836 87.576 133.92 ;
    END
  END ch_data[5]
  PIN ch_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.648 133.836 87.672 133.92 ;
    END
  END ch_data[60]
  PIN ch_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.744 133.836 87.768 133.92 ;
    END
  END ch_data[61]
  PIN ch_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 133.836 87.864 133.92 ;
    END
  END ch_data[62]
  PIN ch_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.936 133.836 87.96 133.92 ;
    END
  END ch_data[63]
  PIN ch_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.032 133.836 88.056 133.92 ;
    END
  END ch_data[64]
  PIN ch_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 133.836 88.152 133.92 ;
    END
  END ch_data[65]
  PIN ch_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 133.836 88.248 133.92 ;
    END
  END ch_data[66]
  PIN ch_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.32 133.836 88.344 133.92 ;
    END
  END ch_data[67]
  PIN ch_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.416 133.836 88.44 133.92 ;
    END
  END ch_data[68]
  PIN ch_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.512 133.836 88.536 133.92 ;
    END
  END ch_data[69]
  PIN ch_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.608 133.836 88.632 133.92 ;
    END
  END ch_data[6]
  PIN ch_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.704 133.836 88.728 133.92 ;
    END
  END ch_data[70]
  PIN ch_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.8 133.836 88.824 133.92 ;
    END
  END ch_data[71]
  PIN ch_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 133.836 88.92 133.92 ;
    END
  END ch_data[72]
  PIN ch_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 133.836 89.016 133.92 ;
    END
  END ch_data[73]
  PIN ch_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 133.836 89.112 133.92 ;
    END
  END ch_data[74]
  PIN ch_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.184 133.836 89.208 133.92 ;
    END
  END ch_data[75]
  PIN ch_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 133.836 89.304 133.92 ;
    END
  END ch_data[76]
  PIN ch_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.376 133.836 89.4 133.92 ;
    END
  END ch_data[77]
  PIN ch_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.472 133.836 89.496 133.92 ;
    END
  END ch_data[78]
  PIN ch_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 133.836 89.592 133.92 ;
    END
  END ch_data[79]
  PIN ch_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.664 133.836 89.688 133.92 ;
    END
  END ch_data[7]
  PIN ch_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 133.836 89.784 133.92 ;
    END
  END ch_data[80]
  PIN ch_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 133.836 89.88 133.92 ;
    END
  END ch_data[81]
  PIN ch_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 133.836 89.976 133.92 ;
    END
  END ch_data[82]
  PIN ch_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 133.836 90.072 133.92 ;
    END
  END ch_data[83]
  PIN ch_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 133.836 90.168 133.92 ;
    END
  END ch_data[84]
  PIN ch_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 133.836 90.264 133.92 ;
    END
  END ch_data[85]
  PIN ch_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.336 133.836 90.36 133.92 ;
    END
  END ch_data[86]
  PIN ch_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.432 133.836 90.456 133.92 ;
    END
  END ch_data[87]
  PIN ch_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 133.836 90.552 133.92 ;
    END
  END ch_data[88]
  PIN ch_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 133.836 90.648 133.92 ;
    END
  END ch_data[89]
  PIN ch_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.72 133.836 90.744 133.92 ;
    END
  END ch_data[8]
  PIN ch_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 133.836 90.84 133.92 ;
    END
  END ch_data[90]
  PIN ch_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.912 133.836 90.936 133.92 ;
    END
  END ch_data[91]
  PIN ch_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.008 133.836 91.032 133.92 ;
    END
  END ch_data[92]
  PIN ch_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.104 133.836 91.128 133.92 ;
    END
  END ch_data[93]
  PIN ch_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.392 133.836 91.416 133.92 ;
    END
  END ch_data[94]
  PIN ch_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.488 133.836 91.512 133.92 ;
    END
  END ch_data[95]
  PIN ch_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.584 133.836 91.608 133.92 ;
    END
  END ch_data[96]
  PIN ch_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.68 133.836 91.704 133.92 ;
    END
  END ch_data[97]
  PIN ch_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 133.836 79.704 133.92 ;
    END
  END ch_data[98]
  PIN ch_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.584 133.836 79.608 133.92 ;
    END
  END ch_data[99]
  PIN ch_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.776 133.836 91.8 133.92 ;
    END
  END ch_data[9]
  PIN ch_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 133.836 95.448 133.92 ;
    END
  END ch_last
  PIN ch_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.2 133.836 91.224 133.92 ;
    END
  END ch_ready
  PIN ch_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.296 133.836 91.32 133.92 ;
    END
  END ch_valid
  PIN chain_in_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.16 0.084 92.184 ;
    END
  END chain_in_credit
  PIN chain_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.776 0.084 43.8 ;
    END
  END chain_in_data[0]
  PIN chain_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END chain_in_data[10]
  PIN chain_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.084 54.888 ;
    END
  END chain_in_data[11]
  PIN chain_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END chain_in_data[12]
  PIN chain_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.88 0.084 56.904 ;
    END
  END chain_in_data[13]
  PIN chain_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END chain_in_data[14]
  PIN chain_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.084 58.92 ;
    END
  END chain_in_data[15]
  PIN chain_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.904 0.084 59.928 ;
    END
  END chain_in_data[16]
  PIN chain_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.912 0.084 60.936 ;
    END
  END chain_in_data[17]
  PIN chain_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.92 0.084 61.944 ;
    END
  END chain_in_data[18]
  PIN chain_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.928 0.084 62.952 ;
    END
  END chain_in_data[19]
  PIN chain_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.784 0.084 44.808 ;
    END
  END chain_in_data[1]
  PIN chain_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.936 0.084 63.96 ;
    END
  END chain_in_data[20]
  PIN chain_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.944 0.084 64.968 ;
    END
  END chain_in_data[21]
  PIN chain_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.952 0.084 65.976 ;
    END
  END chain_in_data[22]
  PIN chain_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.96 0.084 66.984 ;
    END
  END chain_in_data[23]
  PIN chain_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.968 0.084 67.992 ;
    END
  END chain_in_data[24]
  PIN chain_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.976 0.084 69 ;
    END
  END chain_in_data[25]
  PIN chain_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.984 0.084 70.008 ;
    END
  END chain_in_data[26]
  PIN chain_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.992 0.084 71.016 ;
    END
  END chain_in_data[27]
  PIN chain_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72 0.084 72.024 ;
    END
  END chain_in_data[28]
  PIN chain_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.008 0.084 73.032 ;
    END
  END chain_in_data[29]
  PIN chain_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.792 0.084 45.816 ;
    END
  END chain_in_data[2]
  PIN chain_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.016 0.084 74.04 ;
    END
  END chain_in_data[30]
  PIN chain_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.024 0.084 75.048 ;
    END
  END chain_in_data[31]
  PIN chain_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.032 0.084 76.056 ;
    END
  END chain_in_data[32]
  PIN chain_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.04 0.084 77.064 ;
    END
  END chain_in_data[33]
  PIN chain_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.048 0.084 78.072 ;
    END
  END chain_in_data[34]
  PIN chain_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.056 0.084 79.08 ;
    END
  END chain_in_data[35]
  PIN chain_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.064 0.084 80.088 ;
    END
  END chain_in_data[36]
  PIN chain_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.072 0.084 81.096 ;
    END
  END chain_in_data[37]
  PIN chain_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.08 0.084 82.104 ;
    END
  END chain_in_data[38]
  PIN chain_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.088 0.084 83.112 ;
    END
  END chain_in_data[39]
  PIN chain_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.8 0.084 46.824 ;
    END
  END chain_in_data[3]
  PIN chain_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.096 0.084 84.12 ;
    END
  END chain_in_data[40]
  PIN chain_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.104 0.084 85.128 ;
    END
  END chain_in_data[41]
  PIN chain_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.112 0.084 86.136 ;
    END
  END chain_in_data[42]
  PIN chain_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.12 0.084 87.144 ;
    END
  END chain_in_data[43]
  PIN chain_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.128 0.084 88.152 ;
    END
  END chain_in_data[44]
  PIN chain_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.136 0.084 89.16 ;
    END
  END chain_in_data[45]
  PIN chain_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.144 0.084 90.168 ;
    END
  END chain_in_data[46]
  PIN chain_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.152 0.084 91.176 ;
    END
  END chain_in_data[47]
  PIN chain_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.808 0.084 47.832 ;
    END
  END chain_in_data[4]
  PIN chain_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.816 0.084 48.84 ;
    END
  END chain_in_data[5]
  PIN chain_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.824 0.084 49.848 ;
    END
  END chain_in_data[6]
  PIN chain_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.832 0.084 50.856 ;
    END
  END chain_in_data[7]
  PIN chain_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.084 51.864 ;
    END
  END chain_in_data[8]
  PIN chain_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.848 0.084 52.872 ;
    END
  END chain_in_data[9]
  PIN chain_in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.084 42.792 ;
    END
  END chain_in_last
  PIN chain_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.76 0.084 41.784 ;
    END
  END chain_in_valid
  PIN chain_out_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 92.16 215.946 92.184 ;
    END
  END chain_out_credit
  PIN chain_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 43.776 215.946 43.8 ;
    END
  END chain_out_data[0]
  PIN chain_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 53.856 215.946 53.88 ;
    END
  END chain_out_data[10]
  PIN chain_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 54.864 215.946 54.888 ;
    END
  END chain_out_data[11]
  PIN chain_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 55.872 215.946 55.896 ;
    END
  END chain_out_data[12]
  PIN chain_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 56.88 215.946 56.904 ;
    END
  END chain_out_data[13]
  PIN chain_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 57.888 215.946 57.912 ;
    END
  END chain_out_data[14]
  PIN chain_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 58.896 215.946 58.92 ;
    END
  END chain_out_data[15]
  PIN chain_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 59.904 215.946 59.928 ;
    END
  END chain_out_data[16]
  PIN chain_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 60.912 215.946 60.936 ;
    END
  END chain_out_data[17]
  PIN chain_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 61.92 215.946 61.944 ;
    END
  END chain_out_data[18]
  PIN chain_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 62.928 215.946 62.952 ;
    END
  END chain_out_data[19]
  PIN chain_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 44.784 215.946 44.808 ;
    END
  END chain_out_data[1]
  PIN chain_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 63.936 215.946 63.96 ;
    END
  END chain_out_data[20]
  PIN chain_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 64.944 215.946 64.968 ;
    END
  END chain_out_data[21]
  PIN chain_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 65.952 215.946 65.976 ;
    END
  END chain_out_data[22]
  PIN chain_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 66.96 215.946 66.984 ;
    END
  END chain_out_data[23]
  PIN chain_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 67.968 215.946 67.992 ;
    END
  END chain_out_data[24]
  PIN chain_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 68.976 215.946 69 ;
    END
  END chain_out_data[25]
  PIN chain_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 69.984 215.946 70.008 ;
    END
  END chain_out_data[26]
  PIN chain_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 70.992 215.946 71.016 ;
    END
  END chain_out_data[27]
  PIN chain_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 72 215.946 72.024 ;
    END
  END chain_out_data[28]
  PIN chain_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 73.008 215.946 73.032 ;
    END
  END chain_out_data[29]
  PIN chain_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 45.792 215.946 45.816 ;
    END
  END chain_out_data[2]
  PIN chain_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 74.016 215.946 74.04 ;
    END
  END chain_out_data[30]
  PIN chain_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 75.024 215.946 75.048 ;
    END
  END chain_out_data[31]
  PIN chain_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 76.032 215.946 76.056 ;
    END
  END chain_out_data[32]
  PIN chain_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 77.04 215.946 77.064 ;
    END
  END chain_out_data[33]
  PIN chain_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 78.048 215.946 78.072 ;
    END
  END chain_out_data[34]
  PIN chain_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 79.056 215.946 79.08 ;
    END
  END chain_out_data[35]
  PIN chain_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 80.064 215.946 80.088 ;
    END
  END chain_out_data[36]
  PIN chain_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 81.072 215.946 81.096 ;
    END
  END chain_out_data[37]
  PIN chain_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 82.08 215.946 82.104 ;
    END
  END chain_out_data[38]
  PIN chain_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 83.088 215.946 83.112 ;
    END
  END chain_out_data[39]
  PIN chain_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 46.8 215.946 46.824 ;
    END
  END chain_out_data[3]
  PIN chain_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 84.096 215.946 84.12 ;
    END
  END chain_out_data[40]
  PIN chain_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 85.104 215.946 85.128 ;
    END
  END chain_out_data[41]
  PIN chain_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 86.112 215.946 86.136 ;
    END
  END chain_out_data[42]
  PIN chain_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 87.12 215.946 87.144 ;
    END
  END chain_out_data[43]
  PIN chain_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 88.128 215.946 88.152 ;
    END
  END chain_out_data[44]
  PIN chain_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 89.136 215.946 89.16 ;
    END
  END chain_out_data[45]
  PIN chain_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 90.144 215.946 90.168 ;
    END
  END chain_out_data[46]
  PIN chain_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 91.152 215.946 91.176 ;
    END
  END chain_out_data[47]
  PIN chain_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 47.808 215.946 47.832 ;
    END
  END chain_out_data[4]
  PIN chain_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 48.816 215.946 48.84 ;
    END
  END chain_out_data[5]
  PIN chain_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 49.824 215.946 49.848 ;
    END
  END chain_out_data[6]
  PIN chain_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 50.832 215.946 50.856 ;
    END
  END chain_out_data[7]
  PIN chain_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 51.84 215.946 51.864 ;
    END
  END chain_out_data[8]
  PIN chain_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 52.848 215.946 52.872 ;
    END
  END chain_out_data[9]
  PIN chain_out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 42.768 215.946 42.792 ;
    END
  END chain_out_last
  PIN chain_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  215.862 41.76 215.946 41.784 ;
    END
  END chain_out_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.952 0 107.976 0.24 ;
    END
  END clk
  PIN res_empty
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96 0 96.024 0.084 ;
    END
  END res_empty
  PIN res_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.616 0 95.64 0.084 ;
    END
  END res_last
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.656 0 94.68 0.084 ;
    END
  END res_ready
  PIN res_user[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.464 0 94.488 0.084 ;
    END
  END res_user[0]
  PIN res_user[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.136 0 95.16 0.084 ;
    END
  END res_user[1]
  PIN res_user[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.712 0 95.736 0.084 ;
    END
  END res_user[2]
  PIN res_user[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.176 0 94.2 0.084 ;
    END
  END res_user[3]
  PIN res_user[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.232 0 95.256 0.084 ;
    END
  END res_user[4]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.848 0 94.872 0.084 ;
    END
  END res_valid
  PIN ring_capture
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.472 0 113.496 0.084 ;
    END
  END ring_capture
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.096 0 96.12 0.084 ;
    END
  END ring_clk
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.888 0 105.912 0.084 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 0 115.608 0.084 ;
    END
  END ring_out
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 0 99.096 0.084 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.376 0 113.4 0.084 ;
    END
  END ring_shift
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.28 0 113.304 0.084 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.976 0 99 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.192 0 96.216 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 0 95.928 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.672 0 120.696 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.728 0 121.752 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 0 121.656 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.44 0 121.464 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 0 121.368 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.328 0 95.352 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.56 0 94.584 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.368 0 94.392 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 0 95.448 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.04 0 95.064 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.752 0 94.776 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 0 97.848 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.336 0 102.36 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.72 0 114.744 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.824 0 121.848 0.084 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.704 0 100.728 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.808 0 95.832 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.248 0 121.272 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 0 121.176 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.056 0 121.08 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.96 0 120.984 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 0 120.888 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.848 0 106.872 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.08 0 94.104 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.944 0 94.968 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.272 0 94.296 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.44 0 97.464 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.696 0 105.72 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.816 0 114.84 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 0 121.56 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 0 120.792 0.084 ;
    END
  END scan_out[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  201.056 2.151 202.656 131.769 ;
        RECT  179.456 2.151 181.056 131.769 ;
        RECT  157.856 2.151 159.456 131.769 ;
        RECT  136.256 2.151 137.856 131.769 ;
        RECT  114.656 2.151 116.256 131.769 ;
        RECT  93.056 2.151 94.656 131.769 ;
        RECT  71.456 2.151 73.056 131.769 ;
        RECT  49.856 2.151 51.456 131.769 ;
        RECT  28.256 2.151 29.856 131.769 ;
        RECT  6.656 2.151 8.256 131.769 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  203.456 2.151 205.056 131.769 ;
        RECT  181.856 2.151 183.456 131.769 ;
        RECT  160.256 2.151 161.856 131.769 ;
        RECT  138.656 2.151 140.256 131.769 ;
        RECT  117.056 2.151 118.656 131.769 ;
        RECT  95.456 2.151 97.056 131.769 ;
        RECT  73.856 2.151 75.456 131.769 ;
        RECT  52.256 2.151 53.856 131.769 ;
        RECT  30.656 2.151 32.256 131.769 ;
        RECT  9.056 2.151 10.656 131.769 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 215.946 133.92 ;
    LAYER M2 ;
     RECT  0 0 215.946 133.92 ;
    LAYER M3 ;
     RECT  0 0 215.946 133.92 ;
    LAYER M4 ;
     RECT  0 0 215.946 133.92 ;
    LAYER M5 ;
     RECT  0 0 215.946 133.92 ;
    LAYER M6 ;
     RECT  0 0 215.946 133.92 ;
    LAYER M7 ;
     RECT  0 0 215.946 133.92 ;
    LAYER M8 ;
     RECT  5.184 5.36 5.984 6.96 ;
     RECT  5.184 26.96 5.984 28.56 ;
     RECT  5.184 48.56 5.984 50.16 ;
     RECT  5.184 70.16 5.984 71.76 ;
     RECT  5.184 91.76 5.984 93.36 ;
     RECT  5.184 113.36 5.984 114.96 ;
     RECT  5.984 5.36 210.928 9.36 ;
     RECT  5.984 26.96 210.928 30.96 ;
     RECT  5.984 48.56 210.928 52.56 ;
     RECT  5.984 70.16 210.928 74.16 ;
     RECT  5.984 91.76 210.928 95.76 ;
     RECT  5.984 113.36 210.928 117.36 ;
     RECT  210.928 7.76 211.728 9.36 ;
     RECT  210.928 29.36 211.728 30.96 ;
     RECT  210.928 50.96 211.728 52.56 ;
     RECT  210.928 72.56 211.728 74.16 ;
     RECT  210.928 94.16 211.728 95.76 ;
     RECT  210.928 115.76 211.728 117.36 ;
  END
END sus_node
END LIBRARY

# LEF abstract of the doa block, written by make views
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO doa
  FOREIGN doa 0 0 ;
  CLASS BLOCK ;
  SIZE 252.34 BY 158.22 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.184 158.136 125.208 158.22 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 158.136 122.232 158.22 ;
    END
  END clk_reg
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.176 158.136 118.2 158.22 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.856 158.136 113.88 158.22 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.68 158.136 115.704 158.22 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 158.136 115.608 158.22 ;
    END
  END reg_addr[11]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.76 158.136 113.784 158.22 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.56 158.136 118.584 158.22 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 158.136 118.488 158.22 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.272 158.136 118.296 158.22 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.696 158.136 117.72 158.22 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 158.136 117.624 158.22 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.504 158.136 117.528 158.22 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.832 158.136 116.856 158.22 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.776 158.136 115.8 158.22 ;
    END
  END reg_addr[9]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 158.136 119.736 158.22 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 158.136 120.024 158.22 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.096 158.136 120.12 158.22 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.904 158.136 119.928 158.22 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 158.136 119.832 158.22 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 158.136 119.64 158.22 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.52 158.136 119.544 158.22 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.424 158.136 119.448 158.22 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 158.136 119.352 158.22 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 158.136 119.256 158.22 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.136 158.136 119.16 158.22 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 158.136 119.064 158.22 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.944 158.136 118.968 158.22 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.848 158.136 118.872 158.22 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 158.136 118.776 158.22 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.656 158.136 118.68 158.22 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.368 158.136 118.392 158.22 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.08 158.136 118.104 158.22 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.984 158.136 118.008 158.22 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 158.136 117.912 158.22 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.792 158.136 117.816 158.22 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.408 158.136 117.432 158.22 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.312 158.136 117.336 158.22 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.216 158.136 117.24 158.22 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.12 158.136 117.144 158.22 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.024 158.136 117.048 158.22 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.928 158.136 116.952 158.22 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.736 158.136 116.76 158.22 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.64 158.136 116.664 158.22 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.544 158.136 116.568 158.22 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.448 158.136 116.472 158.22 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.352 158.136 116.376 158.22 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.256 158.136 116.28 158.22 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.16 158.136 116.184 158.22 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.664 158.136 113.688 158.22 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 158.136 89.016 158.22 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 158.136 88.92 158.22 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.8 158.136 88.824 158.22 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.704 158.136 88.728 158.22 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.608 158.136 88.632 158.22 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.512 158.136 88.536 158.22 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.416 158.136 88.44 158.22 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.32 158.136 88.344 158.22 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 158.136 88.248 158.22 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 158.136 88.152 158.22 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.032 158.136 88.056 158.22 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.936 158.136 87.96 158.22 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 158.136 87.864 158.22 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.744 158.136 87.768 158.22 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.648 158.136 87.672 158.22 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.552 158.136 87.576 158.22 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.456 158.136 87.48 158.22 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 158.136 87.384 158.22 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 158.136 87.288 158.22 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.168 158.136 87.192 158.22 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 158.136 87.096 158.22 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.976 158.136 87 158.22 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 158.136 86.904 158.22 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 158.136 86.808 158.22 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 158.136 86.712 158.22 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.592 158.136 86.616 158.22 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 158.136 86.52 158.22 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 158.136 86.424 158.22 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 158.136 86.328 158.22 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.208 158.136 86.232 158.22 ;
    END
  END reg_wdata[9]
  PIN reg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.064 158.136 116.088 158.22 ;
    END
  END reg_we
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.592 252.34 122.616 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.264 252.34 123.288 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.168 252.34 123.192 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.36 252.34 123.384 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.016 252.34 122.04 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 121.824 252.34 121.848 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.496 252.34 122.52 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 113.664 252.34 113.688 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 113.76 252.34 113.784 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 113.568 252.34 113.592 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 114.816 252.34 114.84 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 121.44 252.34 121.464 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 114.912 252.34 114.936 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 114.72 252.34 114.744 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 114.048 252.34 114.072 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 114.336 252.34 114.36 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.4 252.34 122.424 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.304 252.34 122.328 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.648 252.34 123.672 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.784 252.34 122.808 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.744 252.34 123.768 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.456 252.34 123.48 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 121.632 252.34 121.656 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.552 252.34 123.576 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.84 252.34 123.864 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 117.888 252.34 117.912 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 117.6 252.34 117.624 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 117.792 252.34 117.816 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 115.968 252.34 115.992 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 116.448 252.34 116.472 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 116.256 252.34 116.28 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 117.12 252.34 117.144 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 116.064 252.34 116.088 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.208 252.34 122.232 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 112.8 252.34 112.824 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 112.704 252.34 112.728 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 112.608 252.34 112.632 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 112.128 252.34 112.152 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 111.648 252.34 111.672 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 111.456 252.34 111.48 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 111.744 252.34 111.768 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 111.552 252.34 111.576 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 117.408 252.34 117.432 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 116.64 252.34 116.664 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 121.344 252.34 121.368 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 117.696 252.34 117.72 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 116.544 252.34 116.568 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 116.352 252.34 116.376 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 117.312 252.34 117.336 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 117.504 252.34 117.528 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 116.16 252.34 116.184 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 119.232 252.34 119.256 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 119.328 252.34 119.352 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 119.52 252.34 119.544 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 120.672 252.34 120.696 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.112 252.34 122.136 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 120.576 252.34 120.6 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 120.48 252.34 120.504 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 120.288 252.34 120.312 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 119.424 252.34 119.448 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 121.92 252.34 121.944 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 121.536 252.34 121.56 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.688 252.34 122.712 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 121.728 252.34 121.752 ;
    END
  END res_data[9]
  PIN res_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.88 252.34 122.904 ;
    END
  END res_last
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 123.072 252.34 123.096 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.256 122.976 252.34 123 ;
    END
  END res_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.104 158.136 127.128 158.22 ;
    END
  END rst_core_n
  PIN rst_reg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.304 158.136 122.328 158.22 ;
    END
  END rst_reg_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.376 0 137.4 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.24 0 114.264 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.336 0 114.36 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 0 114.456 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.528 0 114.552 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.624 0 114.648 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.72 0 114.744 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.936 0 135.96 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.032 0 136.056 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.664 0 137.688 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 0 137.784 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 0 137.88 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.952 0 137.976 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 0 137.592 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.048 0 138.072 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.144 0 138.168 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 0 137.496 0.084 ;
    END
  END scan_out[7]
  PIN snap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.232 0.084 107.256 ;
    END
  END snap_data[0]
  PIN snap_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.504 0.084 105.528 ;
    END
  END snap_data[10]
  PIN snap_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.656 0.084 106.68 ;
    END
  END snap_data[11]
  PIN snap_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.6 0.084 105.624 ;
    END
  END snap_data[12]
  PIN snap_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.368 0.084 106.392 ;
    END
  END snap_data[13]
  PIN snap_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.464 0.084 106.488 ;
    END
  END snap_data[14]
  PIN snap_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.696 0.084 105.72 ;
    END
  END snap_data[15]
  PIN snap_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.344 0.084 109.368 ;
    END
  END snap_data[16]
  PIN snap_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.056 0.084 109.08 ;
    END
  END snap_data[17]
  PIN snap_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.112 0.084 110.136 ;
    END
  END snap_data[18]
  PIN snap_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.248 0.084 109.272 ;
    END
  END snap_data[19]
  PIN snap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.136 0.084 107.16 ;
    END
  END snap_data[1]
  PIN snap_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.208 0.084 110.232 ;
    END
  END snap_data[20]
  PIN snap_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.96 0.084 108.984 ;
    END
  END snap_data[21]
  PIN snap_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.304 0.084 110.328 ;
    END
  END snap_data[22]
  PIN snap_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.784 0.084 110.808 ;
    END
  END snap_data[23]
  PIN snap_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.648 0.084 111.672 ;
    END
  END snap_data[24]
  PIN snap_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.688 0.084 110.712 ;
    END
  END snap_data[25]
  PIN snap_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.552 0.084 111.576 ;
    END
  END snap_data[26]
  PIN snap_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.592 0.084 110.616 ;
    END
  END snap_data[27]
  PIN snap_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.744 0.084 111.768 ;
    END
  END snap_data[28]
  PIN snap_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.496 0.084 110.52 ;
    END
  END snap_data[29]
  PIN snap_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108 0.084 108.024 ;
    END
  END snap_data[2]
  PIN snap_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.192 0.084 108.216 ;
    END
  END snap_data[30]
  PIN snap_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.44 0.084 109.464 ;
    END
  END snap_data[31]
  PIN snap_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.536 0.084 109.56 ;
    END
  END snap_data[32]
  PIN snap_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.288 0.084 108.312 ;
    END
  END snap_data[33]
  PIN snap_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.152 0.084 109.176 ;
    END
  END snap_data[34]
  PIN snap_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.904 0.084 107.928 ;
    END
  END snap_data[35]
  PIN snap_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.864 0.084 108.888 ;
    END
  END snap_data[36]
  PIN snap_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.488 0.084 103.512 ;
    END
  END snap_data[37]
  PIN snap_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.352 0.084 104.376 ;
    END
  END snap_data[38]
  PIN snap_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.392 0.084 103.416 ;
    END
  END snap_data[39]
  PIN snap_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.096 0.084 108.12 ;
    END
  END snap_data[3]
  PIN snap_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.544 0.084 104.568 ;
    END
  END snap_data[40]
  PIN snap_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.296 0.084 103.32 ;
    END
  END snap_data[41]
  PIN snap_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.448 0.084 104.472 ;
    END
  END snap_data[42]
  PIN snap_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.584 0.084 103.608 ;
    END
  END snap_data[43]
  PIN snap_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.976 0.084 111 ;
    END
  END snap_data[44]
  PIN snap_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.016 0.084 110.04 ;
    END
  END snap_data[45]
  PIN snap_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.88 0.084 110.904 ;
    END
  END snap_data[46]
  PIN snap_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.92 0.084 109.944 ;
    END
  END snap_data[47]
  PIN snap_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.824 0.084 109.848 ;
    END
  END snap_data[48]
  PIN snap_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.4 0.084 110.424 ;
    END
  END snap_data[49]
  PIN snap_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.04 0.084 107.064 ;
    END
  END snap_data[4]
  PIN snap_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.728 0.084 109.752 ;
    END
  END snap_data[50]
  PIN snap_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.264 0.084 111.288 ;
    END
  END snap_data[51]
  PIN snap_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.224 0.084 112.248 ;
    END
  END snap_data[52]
  PIN snap_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.168 0.084 111.192 ;
    END
  END snap_data[53]
  PIN snap_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.072 0.084 111.096 ;
    END
  END snap_data[54]
  PIN snap_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.128 0.084 112.152 ;
    END
  END snap_data[55]
  PIN snap_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.456 0.084 111.48 ;
    END
  END snap_data[56]
  PIN snap_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.32 0.084 112.344 ;
    END
  END snap_data[57]
  PIN snap_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.84 0.084 111.864 ;
    END
  END snap_data[58]
  PIN snap_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.936 0.084 111.96 ;
    END
  END snap_data[59]
  PIN snap_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.944 0.084 106.968 ;
    END
  END snap_data[5]
  PIN snap_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.032 0.084 112.056 ;
    END
  END snap_data[60]
  PIN snap_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.36 0.084 111.384 ;
    END
  END snap_data[61]
  PIN snap_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.416 0.084 112.44 ;
    END
  END snap_data[62]
  PIN snap_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.512 0.084 112.536 ;
    END
  END snap_data[63]
  PIN snap_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.384 0.084 108.408 ;
    END
  END snap_data[6]
  PIN snap_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.48 0.084 108.504 ;
    END
  END snap_data[7]
  PIN snap_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.272 0.084 106.296 ;
    END
  END snap_data[8]
  PIN snap_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.408 0.084 105.432 ;
    END
  END snap_data[9]
  PIN snap_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.088 0.084 113.112 ;
    END
  END snap_last
  PIN snap_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.992 0.084 113.016 ;
    END
  END snap_ready
  PIN snap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.896 0.084 112.92 ;
    END
  END snap_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  242.83 1.071 244.83 157.149 ;
        RECT  217.83 1.071 219.83 157.149 ;
        RECT  192.83 1.071 194.83 157.149 ;
        RECT  167.83 1.071 169.83 157.149 ;
        RECT  142.83 1.071 144.83 157.149 ;
        RECT  117.83 1.071 119.83 157.149 ;
        RECT  92.83 1.071 94.83 157.149 ;
        RECT  67.83 1.071 69.83 157.149 ;
        RECT  42.83 1.071 44.83 157.149 ;
        RECT  17.83 1.071 19.83 157.149 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  230.33 1.071 232.33 157.149 ;
        RECT  205.33 1.071 207.33 157.149 ;
        RECT  180.33 1.071 182.33 157.149 ;
        RECT  155.33 1.071 157.33 157.149 ;
        RECT  130.33 1.071 132.33 157.149 ;
        RECT  105.33 1.071 107.33 157.149 ;
        RECT  80.33 1.071 82.33 157.149 ;
        RECT  55.33 1.071 57.33 157.149 ;
        RECT  30.33 1.071 32.33 157.149 ;
        RECT  5.33 1.071 7.33 157.149 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 252.34 158.22 ;
    LAYER LVTP ;
     RECT  0 0 252.34 158.22 ;
    LAYER RVTN ;
     RECT  0 0 252.34 158.22 ;
    LAYER RVTP ;
     RECT  0 0 252.34 158.22 ;
    LAYER SLVTN ;
     RECT  0 0 252.34 158.22 ;
    LAYER SLVTP ;
     RECT  0 0 252.34 158.22 ;
    LAYER M1 ;
     RECT  0 0 252.34 158.22 ;
    LAYER M2 ;
     RECT  0 0 252.34 158.22 ;
    LAYER M3 ;
     RECT  0 0 252.34 158.22 ;
    LAYER M4 ;
     RECT  0 0 252.34 158.22 ;
    LAYER M5 ;
     RECT  0 0 252.34 158.22 ;
    LAYER M6 ;
     RECT  0 0 252.34 158.22 ;
    LAYER M7 ;
     RECT 0.608 0.000 1.920 158.220 ;
     RECT 2.528 0.000 3.840 158.220 ;
     RECT 4.448 0.000 5.760 158.220 ;
     RECT 6.368 0.000 7.680 158.220 ;
     RECT 8.288 0.000 9.600 158.220 ;
     RECT 10.208 0.000 11.520 158.220 ;
     RECT 12.128 0.000 13.440 158.220 ;
     RECT 14.048 0.000 15.360 158.220 ;
     RECT 15.968 0.000 17.280 158.220 ;
     RECT 17.888 0.000 19.200 158.220 ;
     RECT 19.808 0.000 21.120 158.220 ;
     RECT 21.728 0.000 23.040 158.220 ;
     RECT 23.648 0.000 24.960 158.220 ;
     RECT 25.568 0.000 26.880 158.220 ;
     RECT 27.488 0.000 28.800 158.220 ;
     RECT 29.408 0.000 30.720 158.220 ;
     RECT 31.328 0.000 32.640 158.220 ;
     RECT 33.248 0.000 34.560 158.220 ;
     RECT 35.168 0.000 36.480 158.220 ;
     RECT 37.088 0.000 38.400 158.220 ;
     RECT 39.008 0.000 40.320 158.220 ;
     RECT 40.928 0.000 42.240 158.220 ;
     RECT 42.848 0.000 44.160 158.220 ;
     RECT 44.768 0.000 46.080 158.220 ;
     RECT 46.688 0.000 48.000 158.220 ;
     RECT 48.608 0.000 49.920 158.220 ;
     RECT 50.528 0.000 51.840 158.220 ;
     RECT 52.448 0.000 53.760 158.220 ;
     RECT 54.368 0.000 55.680 158.220 ;
     RECT 56.288 0.000 57.600 158.220 ;
     RECT 58.208 0.000 59.520 158.220 ;
     RECT 60.128 0.000 61.440 158.220 ;
     RECT 62.048 0.000 63.360 158.220 ;
     RECT 63.968 0.000 65.280 158.220 ;
     RECT 65.888 0.000 67.200 158.220 ;
     RECT 67.808 0.000 69.120 158.220 ;
     RECT 69.728 0.000 71.040 158.220 ;
     RECT 71.648 0.000 72.960 158.220 ;
     RECT 73.568 0.000 74.880 158.220 ;
     RECT 75.488 0.000 76.800 158.220 ;
     RECT 77.408 0.000 78.720 158.220 ;
     RECT 79.328 0.000 80.640 158.220 ;
     RECT 81.248 0.000 82.560 158.220 ;
     RECT 83.168 0.000 84.480 158.220 ;
     RECT 85.088 0.000 86.400 158.220 ;
     RECT 87.008 0.000 88.320 158.220 ;
     RECT 88.928 0.000 90.240 158.220 ;
     RECT 90.848 0.000 92.160 158.220 ;
     RECT 92.768 0.000 94.080 158.220 ;
     RECT 94.688 0.000 96.000 158.220 ;
     RECT 96.608 0.000 97.920 158.220 ;
     RECT 98.528 0.000 99.840 158.220 ;
     RECT 100.448 0.000 101.760 158.220 ;
     RECT 102.368 0.000 103.680 158.220 ;
     RECT 104.288 0.000 105.600 158.220 ;
     RECT 106.208 0.000 107.520 158.220 ;
     RECT 108.128 0.000 109.440 158.220 ;
     RECT 110.048 0.000 111.360 158.220 ;
     RECT 111.968 0.000 113.280 158.220 ;
     RECT 113.888 0.000 115.200 158.220 ;
     RECT 115.808 0.000 117.120 158.220 ;
     RECT 117.728 0.000 119.040 158.220 ;
     RECT 119.648 0.000 120.960 158.220 ;
     RECT 121.568 0.000 122.880 158.220 ;
     RECT 123.488 0.000 124.800 158.220 ;
     RECT 125.408 0.000 126.720 158.220 ;
     RECT 127.328 0.000 128.640 158.220 ;
     RECT 129.248 0.000 130.560 158.220 ;
     RECT 131.168 0.000 132.480 158.220 ;
     RECT 133.088 0.000 134.400 158.220 ;
     RECT 135.008 0.000 136.320 158.220 ;
     RECT 136.928 0.000 138.240 158.220 ;
     RECT 138.848 0.000 140.160 158.220 ;
     RECT 140.768 0.000 142.080 158.220 ;
     RECT 142.688 0.000 144.000 158.220 ;
     RECT 144.608 0.000 145.920 158.220 ;
     RECT 146.528 0.000 147.840 158.220 ;
     RECT 148.448 0.000 149.760 158.220 ;
     RECT 150.368 0.000 151.680 158.220 ;
     RECT 152.288 0.000 153.600 158.220 ;
     RECT 154.208 0.000 155.520 158.220 ;
     RECT 156.128 0.000 157.440 158.220 ;
     RECT 158.048 0.000 159.360 158.220 ;
     RECT 159.968 0.000 161.280 158.220 ;
     RECT 161.888 0.000 163.200 158.220 ;
     RECT 163.808 0.000 165.120 158.220 ;
     RECT 165.728 0.000 167.040 158.220 ;
     RECT 167.648 0.000 168.960 158.220 ;
     RECT 169.568 0.000 170.880 158.220 ;
     RECT 171.488 0.000 172.800 158.220 ;
     RECT 173.408 0.000 174.720 158.220 ;
     RECT 175.328 0.000 176.640 158.220 ;
     RECT 177.248 0.000 178.560 158.220 ;
     RECT 179.168 0.000 180.480 158.220 ;
     RECT 181.088 0.000 182.400 158.220 ;
     RECT 183.008 0.000 184.320 158.220 ;
     RECT 184.928 0.000 186.240 158.220 ;
     RECT 186.848 0.000 188.160 158.220 ;
     RECT 188.768 0.000 190.080 158.220 ;
     RECT 190.688 0.000 192.000 158.220 ;
     RECT 192.608 0.000 193.920 158.220 ;
     RECT 194.528 0.000 195.840 158.220 ;
     RECT 196.448 0.000 197.760 158.220 ;
     RECT 198.368 0.000 199.680 158.220 ;
     RECT 200.288 0.000 201.600 158.220 ;
     RECT 202.208 0.000 203.520 158.220 ;
     RECT 204.128 0.000 205.440 158.220 ;
     RECT 206.048 0.000 207.360 158.220 ;
     RECT 207.968 0.000 209.280 158.220 ;
     RECT 209.888 0.000 211.200 158.220 ;
     RECT 211.808 0.000 213.120 158.220 ;
     RECT 213.728 0.000 215.040 158.220 ;
     RECT 215.648 0.000 216.960 158.220 ;
     RECT 217.568 0.000 218.880 158.220 ;
     RECT 219.488 0.000 220.800 158.220 ;
     RECT 221.408 0.000 222.720 158.220 ;
     RECT 223.328 0.000 224.640 158.220 ;
     RECT 225.248 0.000 226.560 158.220 ;
     RECT 227.168 0.000 228.480 158.220 ;
     RECT 229.088 0.000 230.400 158.220 ;
     RECT 231.008 0.000 232.320 158.220 ;
     RECT 232.928 0.000 234.240 158.220 ;
     RECT 234.848 0.000 236.160 158.220 ;
     RECT 236.768 0.000 238.080 158.220 ;
     RECT 238.688 0.000 240.000 158.220 ;
     RECT 240.608 0.000 241.920 158.220 ;
     RECT 242.528 0.000 243.840 158.220 ;
     RECT 244.448 0.000 245.760 158.220 ;
     RECT 246.368 0.000 247.680 158.220 ;
     RECT 248.288 0.000 249.600 158.220 ;
     RECT 250.208 0.000 251.520 158.220 ;
     RECT 252.128 0.000 252.340 158.220 ;
    LAYER M8 ;
     RECT  0 0 252.34 158.22 ;
    LAYER M9 ;
     RECT  0 0 252.34 158.22 ;
  END
END doa
END LIBRARY

# Written by flow/lim_top/bumps.tcl from the top's floorplan (make top-bumps). Do not edit.
[power]
# The PHY's VDDA draw, 15 mA at 0.7 V. Each supply's drop is computed with
# a macro's whole power on that supply, so VDD carries it too, above the
# PHY's 5 mA.
macro_mw.serdes_rx_phy = 10.5
sources.VDD = [
  ["M9", 21.080, 14.000],
  ["M9", 21.080, 18.000],
  ["M9", 21.080, 22.000],
  ["M9", 21.080, 26.000],
  ["M9", 101.080, 14.000],
  ["M9", 101.080, 18.000],
  ["M9", 101.080, 22.000],
  ["M9", 101.080, 26.000],
  ["M9", 181.080, 14.000],
  ["M9", 181.080, 18.000],
  ["M9", 181.080, 22.000],
  ["M9", 181.080, 26.000],
  ["M9", 261.080, 14.000],
  ["M9", 261.080, 18.000],
  ["M9", 261.080, 22.000],
  ["M9", 261.080, 26.000],
  ["M9", 53.080, 54.000],
  ["M9", 53.080, 58.000],
  ["M9", 53.080, 62.000],
  ["M9", 53.080, 66.000],
  ["M9", 133.080, 54.000],
  ["M9", 133.080, 58.000],
  ["M9", 133.080, 62.000],
  ["M9", 133.080, 66.000],
  ["M9", 213.080, 54.000],
  ["M9", 213.080, 58.000],
  ["M9", 213.080, 62.000],
  ["M9", 213.080, 66.000],
  ["M9", 101.080, 94.000],
  ["M9", 101.080, 98.000],
  ["M9", 101.080, 102.000],
  ["M9", 101.080, 106.000],
  ["M9", 181.080, 94.000],
  ["M9", 181.080, 98.000],
  ["M9", 181.080, 102.000],
  ["M9", 181.080, 106.000],
  ["M9", 261.080, 94.000],
  ["M9", 261.080, 98.000],
  ["M9", 261.080, 102.000],
  ["M9", 261.080, 106.000],
  ["M9", 53.080, 134.000],
  ["M9", 53.080, 138.000],
  ["M9", 53.080, 142.000],
  ["M9", 53.080, 146.000],
  ["M9", 133.080, 134.000],
  ["M9", 133.080, 138.000],
  ["M9", 133.080, 142.000],
  ["M9", 133.080, 146.000],
  ["M9", 213.080, 134.000],
  ["M9", 213.080, 138.000],
  ["M9", 213.080, 142.000],
  ["M9", 213.080, 146.000],
  ["M9", 101.080, 174.000],
  ["M9", 101.080, 178.000],
  ["M9", 101.080, 182.000],
  ["M9", 101.080, 186.000],
  ["M9", 181.080, 174.000],
  ["M9", 181.080, 178.000],
  ["M9", 181.080, 182.000],
  ["M9", 181.080, 186.000],
  ["M9", 261.080, 174.000],
  ["M9", 261.080, 178.000],
  ["M9", 261.080, 182.000],
  ["M9", 261.080, 186.000],
  ["M9", 53.080, 214.000],
  ["M9", 53.080, 218.000],
  ["M9", 53.080, 222.000],
  ["M9", 53.080, 226.000],
  ["M9", 133.080, 214.000],
  ["M9", 133.080, 218.000],
  ["M9", 133.080, 222.000],
  ["M9", 133.080, 226.000],
  ["M9", 213.080, 214.000],
  ["M9", 213.080, 218.000],
  ["M9", 213.080, 222.000],
  ["M9", 213.080, 226.000],
]
sources.VSS = [
  ["M9", 61.080, 14.000],
  ["M9", 61.080, 18.000],
  ["M9", 61.080, 22.000],
  ["M9", 61.080, 26.000],
  ["M9", 141.080, 14.000],
  ["M9", 141.080, 18.000],
  ["M9", 141.080, 22.000],
  ["M9", 141.080, 26.000],
  ["M9", 221.080, 14.000],
  ["M9", 221.080, 18.000],
  ["M9", 221.080, 22.000],
  ["M9", 221.080, 26.000],
  ["M9", 93.080, 54.000],
  ["M9", 93.080, 58.000],
  ["M9", 93.080, 62.000],
  ["M9", 93.080, 66.000],
  ["M9", 173.080, 54.000],
  ["M9", 173.080, 58.000],
  ["M9", 173.080, 62.000],
  ["M9", 173.080, 66.000],
  ["M9", 253.080, 54.000],
  ["M9", 253.080, 58.000],
  ["M9", 253.080, 62.000],
  ["M9", 253.080, 66.000],
  ["M9", 61.080, 94.000],
  ["M9", 61.080, 98.000],
  ["M9", 61.080, 102.000],
  ["M9", 61.080, 106.000],
  ["M9", 141.080, 94.000],
  ["M9", 141.080, 98.000],
  ["M9", 141.080, 102.000],
  ["M9", 141.080, 106.000],
  ["M9", 221.080, 94.000],
  ["M9", 221.080, 98.000],
  ["M9", 221.080, 102.000],
  ["M9", 221.080, 106.000],
  ["M9", 93.080, 134.000],
  ["M9", 93.080, 138.000],
  ["M9", 93.080, 142.000],
  ["M9", 93.080, 146.000],
  ["M9", 173.080, 134.000],
  ["M9", 173.080, 138.000],
  ["M9", 173.080, 142.000],
  ["M9", 173.080, 146.000],
  ["M9", 253.080, 134.000],
  ["M9", 253.080, 138.000],
  ["M9", 253.080, 142.000],
  ["M9", 253.080, 146.000],
  ["M9", 61.080, 174.000],
  ["M9", 61.080, 178.000],
  ["M9", 61.080, 182.000],
  ["M9", 61.080, 186.000],
  ["M9", 141.080, 174.000],
  ["M9", 141.080, 178.000],
  ["M9", 141.080, 182.000],
  ["M9", 141.080, 186.000],
  ["M9", 221.080, 174.000],
  ["M9", 221.080, 178.000],
  ["M9", 221.080, 182.000],
  ["M9", 221.080, 186.000],
  ["M9", 13.080, 214.000],
  ["M9", 13.080, 218.000],
  ["M9", 13.080, 222.000],
  ["M9", 13.080, 226.000],
  ["M9", 93.080, 214.000],
  ["M9", 93.080, 218.000],
  ["M9", 93.080, 222.000],
  ["M9", 93.080, 226.000],
  ["M9", 173.080, 214.000],
  ["M9", 173.080, 218.000],
  ["M9", 173.080, 222.000],
  ["M9", 173.080, 226.000],
  ["M9", 253.080, 214.000],
  ["M9", 253.080, 218.000],
  ["M9", 253.080, 222.000],
  ["M9", 253.080, 226.000],
]
sources.VDDA = [
  ["M9", 33.080, 75.718],
  ["M9", 33.080, 79.718],
  ["M9", 33.080, 83.718],
  ["M9", 33.080, 87.718],
  ["M9", 25.080, 75.718],
  ["M9", 25.080, 79.718],
  ["M9", 25.080, 83.718],
  ["M9", 25.080, 87.718],
  ["M9", 17.080, 75.718],
  ["M9", 17.080, 79.718],
  ["M9", 17.080, 83.718],
  ["M9", 17.080, 87.718],
  ["M9", 33.080, 103.218],
  ["M9", 33.080, 107.218],
  ["M9", 33.080, 111.218],
  ["M9", 33.080, 115.218],
  ["M9", 25.080, 103.218],
  ["M9", 25.080, 107.218],
  ["M9", 25.080, 111.218],
  ["M9", 25.080, 115.218],
  ["M9", 17.080, 103.218],
  ["M9", 17.080, 107.218],
  ["M9", 17.080, 111.218],
  ["M9", 17.080, 115.218],
  ["M9", 33.080, 130.718],
  ["M9", 33.080, 134.718],
  ["M9", 33.080, 138.718],
  ["M9", 33.080, 142.718],
  ["M9", 25.080, 130.718],
  ["M9", 25.080, 134.718],
  ["M9", 25.080, 138.718],
  ["M9", 25.080, 142.718],
  ["M9", 17.080, 130.718],
  ["M9", 17.080, 134.718],
  ["M9", 17.080, 138.718],
  ["M9", 17.080, 142.718],
  ["M9", 33.080, 158.218],
  ["M9", 33.080, 162.218],
  ["M9", 33.080, 166.218],
  ["M9", 25.080, 158.218],
  ["M9", 25.080, 162.218],
  ["M9", 25.080, 166.218],
  ["M9", 17.080, 158.218],
  ["M9", 17.080, 162.218],
  ["M9", 17.080, 166.218],
]

# Written by flow/lim_top/bumps.tcl from the top's floorplan (make top-bumps). Do not edit.
[power]
# The PHY's Liberty carries its leakage on VDD (3.5 mW) and on VDDA (10.5 mW),
# and each supply's drop is computed with its whole 14 mW, so no macro power
# is added here.
sources.VDD = [
  ["M9", 26.080, 14.000],
  ["M9", 26.080, 18.000],
  ["M9", 26.080, 22.000],
  ["M9", 26.080, 26.000],
  ["M9", 20.080, 14.000],
  ["M9", 20.080, 18.000],
  ["M9", 20.080, 22.000],
  ["M9", 20.080, 26.000],
  ["M9", 14.080, 14.000],
  ["M9", 14.080, 18.000],
  ["M9", 14.080, 22.000],
  ["M9", 14.080, 26.000],
  ["M9", 104.080, 14.000],
  ["M9", 104.080, 18.000],
  ["M9", 104.080, 22.000],
  ["M9", 104.080, 26.000],
  ["M9", 98.080, 14.000],
  ["M9", 98.080, 18.000],
  ["M9", 98.080, 22.000],
  ["M9", 98.080, 26.000],
  ["M9", 92.080, 14.000],
  ["M9", 92.080, 18.000],
  ["M9", 92.080, 22.000],
  ["M9", 92.080, 26.000],
  ["M9", 188.080, 14.000],
  ["M9", 188.080, 18.000],
  ["M9", 188.080, 22.000],
  ["M9", 188.080, 26.000],
  ["M9", 182.080, 14.000],
  ["M9", 182.080, 18.000],
  ["M9", 182.080, 22.000],
  ["M9", 182.080, 26.000],
  ["M9", 176.080, 14.000],
  ["M9", 176.080, 18.000],
  ["M9", 176.080, 22.000],
  ["M9", 176.080, 26.000],
  ["M9", 266.080, 14.000],
  ["M9", 266.080, 18.000],
  ["M9", 266.080, 22.000],
  ["M9", 266.080, 26.000],
  ["M9", 260.080, 14.000],
  ["M9", 260.080, 18.000],
  ["M9", 260.080, 22.000],
  ["M9", 260.080, 26.000],
  ["M9", 254.080, 14.000],
  ["M9", 254.080, 18.000],
  ["M9", 254.080, 22.000],
  ["M9", 254.080, 26.000],
  ["M9", 68.080, 54.000],
  ["M9", 68.080, 58.000],
  ["M9", 68.080, 62.000],
  ["M9", 68.080, 66.000],
  ["M9", 62.080, 54.000],
  ["M9", 62.080, 58.000],
  ["M9", 62.080, 62.000],
  ["M9", 62.080, 66.000],
  ["M9", 56.080, 54.000],
  ["M9", 56.080, 58.000],
  ["M9", 56.080, 62.000],
  ["M9", 56.080, 66.000],
  ["M9", 146.080, 54.000],
  ["M9", 146.080, 58.000],
  ["M9", 146.080, 62.000],
  ["M9", 146.080, 66.000],
  ["M9", 140.080, 54.000],
  ["M9", 140.080, 58.000],
  ["M9", 140.080, 62.000],
  ["M9", 140.080, 66.000],
  ["M9", 134.080, 54.000],
  ["M9", 134.080, 58.000],
  ["M9", 134.080, 62.000],
  ["M9", 134.080, 66.000],
  ["M9", 224.080, 54.000],
  ["M9", 224.080, 58.000],
  ["M9", 224.080, 62.000],
  ["M9", 224.080, 66.000],
  ["M9", 218.080, 54.000],
  ["M9", 218.080, 58.000],
  ["M9", 218.080, 62.000],
  ["M9", 218.080, 66.000],
  ["M9", 212.080, 54.000],
  ["M9", 212.080, 58.000],
  ["M9", 212.080, 62.000],
  ["M9", 212.080, 66.000],
  ["M9", 104.080, 94.000],
  ["M9", 104.080, 98.000],
  ["M9", 104.080, 102.000],
  ["M9", 104.080, 106.000],
  ["M9", 98.080, 94.000],
  ["M9", 98.080, 98.000],
  ["M9", 98.080, 102.000],
  ["M9", 98.080, 106.000],
  ["M9", 92.080, 94.000],
  ["M9", 92.080, 98.000],
  ["M9", 92.080, 102.000],
  ["M9", 92.080, 106.000],
  ["M9", 188.080, 94.000],
  ["M9", 188.080, 98.000],
  ["M9", 188.080, 102.000],
  ["M9", 188.080, 106.000],
  ["M9", 182.080, 94.000],
  ["M9", 182.080, 98.000],
  ["M9", 182.080, 102.000],
  ["M9", 182.080, 106.000],
  ["M9", 176.080, 94.000],
  ["M9", 176.080, 98.000],
  ["M9", 176.080, 102.000],
  ["M9", 176.080, 106.000],
  ["M9", 266.080, 94.000],
  ["M9", 266.080, 98.000],
  ["M9", 266.080, 102.000],
  ["M9", 266.080, 106.000],
  ["M9", 260.080, 94.000],
  ["M9", 260.080, 98.000],
  ["M9", 260.080, 102.000],
  ["M9", 260.080, 106.000],
  ["M9", 254.080, 94.000],
  ["M9", 254.080, 98.000],
  ["M9", 254.080, 102.000],
  ["M9", 254.080, 106.000],
  ["M9", 68.080, 134.000],
  ["M9", 68.080, 138.000],
  ["M9", 68.080, 142.000],
  ["M9", 68.080, 146.000],
  ["M9", 62.080, 134.000],
  ["M9", 62.080, 138.000],
  ["M9", 62.080, 142.000],
  ["M9", 62.080, 146.000],
  ["M9", 56.080, 134.000],
  ["M9", 56.080, 138.000],
  ["M9", 56.080, 142.000],
  ["M9", 56.080, 146.000],
  ["M9", 146.080, 134.000],
  ["M9", 146.080, 138.000],
  ["M9", 146.080, 142.000],
  ["M9", 146.080, 146.000],
  ["M9", 140.080, 134.000],
  ["M9", 140.080, 138.000],
  ["M9", 140.080, 142.000],
  ["M9", 140.080, 146.000],
  ["M9", 134.080, 134.000],
  ["M9", 134.080, 138.000],
  ["M9", 134.080, 142.000],
  ["M9", 134.080, 146.000],
  ["M9", 224.080, 134.000],
  ["M9", 224.080, 138.000],
  ["M9", 224.080, 142.000],
  ["M9", 224.080, 146.000],
  ["M9", 218.080, 134.000],
  ["M9", 218.080, 138.000],
  ["M9", 218.080, 142.000],
  ["M9", 218.080, 146.000],
  ["M9", 212.080, 134.000],
  ["M9", 212.080, 138.000],
  ["M9", 212.080, 142.000],
  ["M9", 212.080, 146.000],
  ["M9", 104.080, 174.000],
  ["M9", 104.080, 178.000],
  ["M9", 104.080, 182.000],
  ["M9", 104.080, 186.000],
  ["M9", 98.080, 174.000],
  ["M9", 98.080, 178.000],
  ["M9", 98.080, 182.000],
  ["M9", 98.080, 186.000],
  ["M9", 92.080, 174.000],
  ["M9", 92.080, 178.000],
  ["M9", 92.080, 182.000],
  ["M9", 92.080, 186.000],
  ["M9", 188.080, 174.000],
  ["M9", 188.080, 178.000],
  ["M9", 188.080, 182.000],
  ["M9", 188.080, 186.000],
  ["M9", 182.080, 174.000],
  ["M9", 182.080, 178.000],
  ["M9", 182.080, 182.000],
  ["M9", 182.080, 186.000],
  ["M9", 176.080, 174.000],
  ["M9", 176.080, 178.000],
  ["M9", 176.080, 182.000],
  ["M9", 176.080, 186.000],
  ["M9", 266.080, 174.000],
  ["M9", 266.080, 178.000],
  ["M9", 266.080, 182.000],
  ["M9", 266.080, 186.000],
  ["M9", 260.080, 174.000],
  ["M9", 260.080, 178.000],
  ["M9", 260.080, 182.000],
  ["M9", 260.080, 186.000],
  ["M9", 254.080, 174.000],
  ["M9", 254.080, 178.000],
  ["M9", 254.080, 182.000],
  ["M9", 254.080, 186.000],
  ["M9", 68.080, 214.000],
  ["M9", 68.080, 218.000],
  ["M9", 68.080, 222.000],
  ["M9", 68.080, 226.000],
  ["M9", 62.080, 214.000],
  ["M9", 62.080, 218.000],
  ["M9", 62.080, 222.000],
  ["M9", 62.080, 226.000],
  ["M9", 56.080, 214.000],
  ["M9", 56.080, 218.000],
  ["M9", 56.080, 222.000],
  ["M9", 56.080, 226.000],
  ["M9", 146.080, 214.000],
  ["M9", 146.080, 218.000],
  ["M9", 146.080, 222.000],
  ["M9", 146.080, 226.000],
  ["M9", 140.080, 214.000],
  ["M9", 140.080, 218.000],
  ["M9", 140.080, 222.000],
  ["M9", 140.080, 226.000],
  ["M9", 134.080, 214.000],
  ["M9", 134.080, 218.000],
  ["M9", 134.080, 222.000],
  ["M9", 134.080, 226.000],
  ["M9", 224.080, 214.000],
  ["M9", 224.080, 218.000],
  ["M9", 224.080, 222.000],
  ["M9", 224.080, 226.000],
  ["M9", 218.080, 214.000],
  ["M9", 218.080, 218.000],
  ["M9", 218.080, 222.000],
  ["M9", 218.080, 226.000],
  ["M9", 212.080, 214.000],
  ["M9", 212.080, 218.000],
  ["M9", 212.080, 222.000],
  ["M9", 212.080, 226.000],
]
sources.VSS = [
  ["M9", 65.080, 14.000],
  ["M9", 65.080, 18.000],
  ["M9", 65.080, 22.000],
  ["M9", 65.080, 26.000],
  ["M9", 59.080, 14.000],
  ["M9", 59.080, 18.000],
  ["M9", 59.080, 22.000],
  ["M9", 59.080, 26.000],
  ["M9", 53.080, 14.000],
  ["M9", 53.080, 18.000],
  ["M9", 53.080, 22.000],
  ["M9", 53.080, 26.000],
  ["M9", 143.080, 14.000],
  ["M9", 143.080, 18.000],
  ["M9", 143.080, 22.000],
  ["M9", 143.080, 26.000],
  ["M9", 137.080, 14.000],
  ["M9", 137.080, 18.000],
  ["M9", 137.080, 22.000],
  ["M9", 137.080, 26.000],
  ["M9", 131.080, 14.000],
  ["M9", 131.080, 18.000],
  ["M9", 131.080, 22.000],
  ["M9", 131.080, 26.000],
  ["M9", 227.080, 14.000],
  ["M9", 227.080, 18.000],
  ["M9", 227.080, 22.000],
  ["M9", 227.080, 26.000],
  ["M9", 221.080, 14.000],
  ["M9", 221.080, 18.000],
  ["M9", 221.080, 22.000],
  ["M9", 221.080, 26.000],
  ["M9", 215.080, 14.000],
  ["M9", 215.080, 18.000],
  ["M9", 215.080, 22.000],
  ["M9", 215.080, 26.000],
  ["M9", 107.080, 54.000],
  ["M9", 107.080, 58.000],
  ["M9", 107.080, 62.000],
  ["M9", 107.080, 66.000],
  ["M9", 101.080, 54.000],
  ["M9", 101.080, 58.000],
  ["M9", 101.080, 62.000],
  ["M9", 101.080, 66.000],
  ["M9", 95.080, 54.000],
  ["M9", 95.080, 58.000],
  ["M9", 95.080, 62.000],
  ["M9", 95.080, 66.000],
  ["M9", 185.080, 54.000],
  ["M9", 185.080, 58.000],
  ["M9", 185.080, 62.000],
  ["M9", 185.080, 66.000],
  ["M9", 179.080, 54.000],
  ["M9", 179.080, 58.000],
  ["M9", 179.080, 62.000],
  ["M9", 179.080, 66.000],
  ["M9", 173.080, 54.000],
  ["M9", 173.080, 58.000],
  ["M9", 173.080, 62.000],
  ["M9", 173.080, 66.000],
  ["M9", 263.080, 54.000],
  ["M9", 263.080, 58.000],
  ["M9", 263.080, 62.000],
  ["M9", 263.080, 66.000],
  ["M9", 257.080, 54.000],
  ["M9", 257.080, 58.000],
  ["M9", 257.080, 62.000],
  ["M9", 257.080, 66.000],
  ["M9", 251.080, 54.000],
  ["M9", 251.080, 58.000],
  ["M9", 251.080, 62.000],
  ["M9", 251.080, 66.000],
  ["M9", 65.080, 94.000],
  ["M9", 65.080, 98.000],
  ["M9", 65.080, 102.000],
  ["M9", 65.080, 106.000],
  ["M9", 59.080, 94.000],
  ["M9", 59.080, 98.000],
  ["M9", 59.080, 102.000],
  ["M9", 59.080, 106.000],
  ["M9", 53.080, 94.000],
  ["M9", 53.080, 98.000],
  ["M9", 53.080, 102.000],
  ["M9", 53.080, 106.000],
  ["M9", 143.080, 94.000],
  ["M9", 143.080, 98.000],
  ["M9", 143.080, 102.000],
  ["M9", 143.080, 106.000],
  ["M9", 137.080, 94.000],
  ["M9", 137.080, 98.000],
  ["M9", 137.080, 102.000],
  ["M9", 137.080, 106.000],
  ["M9", 131.080, 94.000],
  ["M9", 131.080, 98.000],
  ["M9", 131.080, 102.000],
  ["M9", 131.080, 106.000],
  ["M9", 227.080, 94.000],
  ["M9", 227.080, 98.000],
  ["M9", 227.080, 102.000],
  ["M9", 227.080, 106.000],
  ["M9", 221.080, 94.000],
  ["M9", 221.080, 98.000],
  ["M9", 221.080, 102.000],
  ["M9", 221.080, 106.000],
  ["M9", 215.080, 94.000],
  ["M9", 215.080, 98.000],
  ["M9", 215.080, 102.000],
  ["M9", 215.080, 106.000],
  ["M9", 107.080, 134.000],
  ["M9", 107.080, 138.000],
  ["M9", 107.080, 142.000],
  ["M9", 107.080, 146.000],
  ["M9", 101.080, 134.000],
  ["M9", 101.080, 138.000],
  ["M9", 101.080, 142.000],
  ["M9", 101.080, 146.000],
  ["M9", 95.080, 134.000],
  ["M9", 95.080, 138.000],
  ["M9", 95.080, 142.000],
  ["M9", 95.080, 146.000],
  ["M9", 185.080, 134.000],
  ["M9", 185.080, 138.000],
  ["M9", 185.080, 142.000],
  ["M9", 185.080, 146.000],
  ["M9", 179.080, 134.000],
  ["M9", 179.080, 138.000],
  ["M9", 179.080, 142.000],
  ["M9", 179.080, 146.000],
  ["M9", 173.080, 134.000],
  ["M9", 173.080, 138.000],
  ["M9", 173.080, 142.000],
  ["M9", 173.080, 146.000],
  ["M9", 263.080, 134.000],
  ["M9", 263.080, 138.000],
  ["M9", 263.080, 142.000],
  ["M9", 263.080, 146.000],
  ["M9", 257.080, 134.000],
  ["M9", 257.080, 138.000],
  ["M9", 257.080, 142.000],
  ["M9", 257.080, 146.000],
  ["M9", 251.080, 134.000],
  ["M9", 251.080, 138.000],
  ["M9", 251.080, 142.000],
  ["M9", 251.080, 146.000],
  ["M9", 65.080, 174.000],
  ["M9", 65.080, 178.000],
  ["M9", 65.080, 182.000],
  ["M9", 65.080, 186.000],
  ["M9", 59.080, 174.000],
  ["M9", 59.080, 178.000],
  ["M9", 59.080, 182.000],
  ["M9", 59.080, 186.000],
  ["M9", 53.080, 174.000],
  ["M9", 53.080, 178.000],
  ["M9", 53.080, 182.000],
  ["M9", 53.080, 186.000],
  ["M9", 143.080, 174.000],
  ["M9", 143.080, 178.000],
  ["M9", 143.080, 182.000],
  ["M9", 143.080, 186.000],
  ["M9", 137.080, 174.000],
  ["M9", 137.080, 178.000],
  ["M9", 137.080, 182.000],
  ["M9", 137.080, 186.000],
  ["M9", 131.080, 174.000],
  ["M9", 131.080, 178.000],
  ["M9", 131.080, 182.000],
  ["M9", 131.080, 186.000],
  ["M9", 227.080, 174.000],
  ["M9", 227.080, 178.000],
  ["M9", 227.080, 182.000],
  ["M9", 227.080, 186.000],
  ["M9", 221.080, 174.000],
  ["M9", 221.080, 178.000],
  ["M9", 221.080, 182.000],
  ["M9", 221.080, 186.000],
  ["M9", 215.080, 174.000],
  ["M9", 215.080, 178.000],
  ["M9", 215.080, 182.000],
  ["M9", 215.080, 186.000],
  ["M9", 23.080, 214.000],
  ["M9", 23.080, 218.000],
  ["M9", 23.080, 222.000],
  ["M9", 23.080, 226.000],
  ["M9", 17.080, 214.000],
  ["M9", 17.080, 218.000],
  ["M9", 17.080, 222.000],
  ["M9", 17.080, 226.000],
  ["M9", 11.080, 214.000],
  ["M9", 11.080, 218.000],
  ["M9", 11.080, 222.000],
  ["M9", 11.080, 226.000],
  ["M9", 107.080, 214.000],
  ["M9", 107.080, 218.000],
  ["M9", 107.080, 222.000],
  ["M9", 107.080, 226.000],
  ["M9", 101.080, 214.000],
  ["M9", 101.080, 218.000],
  ["M9", 101.080, 222.000],
  ["M9", 101.080, 226.000],
  ["M9", 95.080, 214.000],
  ["M9", 95.080, 218.000],
  ["M9", 95.080, 222.000],
  ["M9", 95.080, 226.000],
  ["M9", 185.080, 214.000],
  ["M9", 185.080, 218.000],
  ["M9", 185.080, 222.000],
  ["M9", 185.080, 226.000],
  ["M9", 179.080, 214.000],
  ["M9", 179.080, 218.000],
  ["M9", 179.080, 222.000],
  ["M9", 179.080, 226.000],
  ["M9", 173.080, 214.000],
  ["M9", 173.080, 218.000],
  ["M9", 173.080, 222.000],
  ["M9", 173.080, 226.000],
  ["M9", 263.080, 214.000],
  ["M9", 263.080, 218.000],
  ["M9", 263.080, 222.000],
  ["M9", 263.080, 226.000],
  ["M9", 257.080, 214.000],
  ["M9", 257.080, 218.000],
  ["M9", 257.080, 222.000],
  ["M9", 257.080, 226.000],
  ["M9", 251.080, 214.000],
  ["M9", 251.080, 218.000],
  ["M9", 251.080, 222.000],
  ["M9", 251.080, 226.000],
]
sources.VDDA = [
  ["M9", 26.080, 75.718],
  ["M9", 26.080, 79.718],
  ["M9", 26.080, 83.718],
  ["M9", 26.080, 87.718],
  ["M9", 17.080, 75.718],
  ["M9", 17.080, 79.718],
  ["M9", 17.080, 83.718],
  ["M9", 17.080, 87.718],
  ["M9", 26.080, 103.218],
  ["M9", 26.080, 107.218],
  ["M9", 26.080, 111.218],
  ["M9", 26.080, 115.218],
  ["M9", 17.080, 103.218],
  ["M9", 17.080, 107.218],
  ["M9", 17.080, 111.218],
  ["M9", 17.080, 115.218],
  ["M9", 26.080, 130.718],
  ["M9", 26.080, 134.718],
  ["M9", 26.080, 138.718],
  ["M9", 26.080, 142.718],
  ["M9", 17.080, 130.718],
  ["M9", 17.080, 134.718],
  ["M9", 17.080, 138.718],
  ["M9", 17.080, 142.718],
  ["M9", 26.080, 158.218],
  ["M9", 26.080, 162.218],
  ["M9", 26.080, 166.218],
  ["M9", 17.080, 158.218],
  ["M9", 17.080, 162.218],
  ["M9", 17.080, 166.218],
]

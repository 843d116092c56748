# BUMP FEED POINTS
# Written by flow/top/bump_sources.tcl from the power grid. Do not edit by hand.
[power]
sources.VDD = [
  ["M9", 7.500, 28.760],
  ["M9", 7.500, 30.760],
  ["M9", 7.500, 32.760],
  ["M9", 7.500, 34.760],
  ["M9", 7.500, 36.760],
  ["M9", 7.500, 38.760],
  ["M9", 7.500, 40.760],
  ["M9", 7.500, 42.760],
  ["M9", 7.500, 78.760],
  ["M9", 7.500, 80.760],
  ["M9", 7.500, 82.760],
  ["M9", 7.500, 84.760],
  ["M9", 7.500, 86.760],
  ["M9", 7.500, 88.760],
  ["M9", 7.500, 90.760],
  ["M9", 7.500, 92.760],
  ["M9", 7.500, 128.760],
  ["M9", 7.500, 130.760],
  ["M9", 7.500, 132.760],
  ["M9", 7.500, 134.760],
  ["M9", 7.500, 136.760],
  ["M9", 7.500, 138.760],
  ["M9", 7.500, 140.760],
  ["M9", 7.500, 142.760],
  ["M9", 7.500, 178.760],
  ["M9", 7.500, 180.760],
  ["M9", 7.500, 182.760],
  ["M9", 7.500, 184.760],
  ["M9", 7.500, 186.760],
  ["M9", 7.500, 188.760],
  ["M9", 7.500, 190.760],
  ["M9", 7.500, 192.760],
  ["M9", 7.500, 228.760],
  ["M9", 7.500, 230.760],
  ["M9", 7.500, 232.760],
  ["M9", 7.500, 234.760],
  ["M9", 7.500, 236.760],
  ["M9", 7.500, 238.760],
  ["M9", 7.500, 240.760],
  ["M9", 7.500, 242.760],
  ["M9", 7.500, 278.760],
  ["M9", 7.500, 280.760],
  ["M9", 7.500, 282.760],
  ["M9", 7.500, 284.760],
  ["M9", 7.500, 286.760],
  ["M9", 7.500, 288.760],
  ["M9", 7.500, 290.760],
  ["M9", 7.500, 292.760],
  ["M9", 7.500, 328.760],
  ["M9", 7.500, 330.760],
  ["M9", 7.500, 332.760],
  ["M9", 7.500, 334.760],
  ["M9", 7.500, 336.760],
  ["M9", 7.500, 338.760],
  ["M9", 7.500, 340.760],
  ["M9", 7.500, 342.760],
  ["M9", 55.000, 28.760],
  ["M9", 55.000, 30.760],
  ["M9", 55.000, 32.760],
  ["M9", 55.000, 34.760],
  ["M9", 55.000, 36.760],
  ["M9", 55.000, 38.760],
  ["M9", 55.000, 40.760],
  ["M9", 55.000, 42.760],
  ["M9", 45.000, 28.760],
  ["M9", 45.000, 30.760],
  ["M9", 45.000, 32.760],
  ["M9", 45.000, 34.760],
  ["M9", 45.000, 36.760],
  ["M9", 45.000, 38.760],
  ["M9", 45.000, 40.760],
  ["M9", 45.000, 42.760],
  ["M9", 57.500, 28.760],
  ["M9", 57.500, 30.760],
  ["M9", 57.500, 32.760],
  ["M9", 57.500, 34.760],
  ["M9", 57.500, 36.760],
  ["M9", 57.500, 38.760],
  ["M9", 57.500, 40.760],
  ["M9", 57.500, 42.760],
  ["M9", 47.500, 28.760],
  ["M9", 47.500, 30.760],
  ["M9", 47.500, 32.760],
  ["M9", 47.500, 34.760],
  ["M9", 47.500, 36.760],
  ["M9", 47.500, 38.760],
  ["M9", 47.500, 40.760],
  ["M9", 47.500, 42.760],
  ["M9", 55.000, 78.760],
  ["M9", 55.000, 80.760],
  ["M9", 55.000, 82.760],
  ["M9", 55.000, 84.760],
  ["M9", 55.000, 86.760],
  ["M9", 55.000, 88.760],
  ["M9", 55.000, 90.760],
  ["M9", 45.000, 78.760],
  ["M9", 45.000, 80.760],
  ["M9", 45.000, 82.760],
  ["M9", 45.000, 84.760],
  ["M9", 45.000, 86.760],
  ["M9", 45.000, 88.760],
  ["M9", 45.000, 90.760],
  ["M9", 57.500, 78.760],
  ["M9", 57.500, 80.760],
  ["M9", 57.500, 82.760],
  ["M9", 57.500, 84.760],
  ["M9", 57.500, 86.760],
  ["M9", 57.500, 88.760],
  ["M9", 57.500, 90.760],
  ["M9", 57.500, 92.760],
  ["M9", 47.500, 78.760],
  ["M9", 47.500, 80.760],
  ["M9", 47.500, 82.760],
  ["M9", 47.500, 84.760],
  ["M9", 47.500, 86.760],
  ["M9", 47.500, 88.760],
  ["M9", 47.500, 90.760],
  ["M9", 47.500, 92.760],
  ["M9", 55.000, 128.760],
  ["M9", 55.000, 130.760],
  ["M9", 55.000, 132.760],
  ["M9", 55.000, 134.760],
  ["M9", 55.000, 136.760],
  ["M9", 55.000, 138.760],
  ["M9", 55.000, 140.760],
  ["M9", 55.000, 142.760],
  ["M9", 45.000, 128.760],
  ["M9", 45.000, 130.760],
  ["M9", 45.000, 132.760],
  ["M9", 45.000, 134.760],
  ["M9", 45.000, 136.760],
  ["M9", 45.000, 138.760],
  ["M9", 45.000, 140.760],
  ["M9", 45.000, 142.760],
  ["M9", 57.500, 128.760],
  ["M9", 57.500, 130.760],
  ["M9", 57.500, 132.760],
  ["M9", 57.500, 134.760],
  ["M9", 57.500, 136.760],
  ["M9", 57.500, 138.760],
  ["M9", 57.500, 140.760],
  ["M9", 57.500, 142.760],
  ["M9", 47.500, 128.760],
  ["M9", 47.500, 130.760],
  ["M9", 47.500, 132.760],
  ["M9", 47.500, 134.760],
  ["M9", 47.500, 136.760],
  ["M9", 47.500, 138.760],
  ["M9", 47.500, 140.760],
  ["M9", 47.500, 142.760],
  ["M9", 55.000, 178.760],
  ["M9", 55.000, 180.760],
  ["M9", 55.000, 182.760],
  ["M9", 45.000, 178.760],
  ["M9", 45.000, 180.760],
  ["M9", 45.000, 182.760],
  ["M9", 55.000, 188.760],
  ["M9", 55.000, 190.760],
  ["M9", 55.000, 192.760],
  ["M9", 45.000, 188.760],
  ["M9", 45.000, 190.760],
  ["M9", 45.000, 192.760],
  ["M9", 57.500, 178.760],
  ["M9", 57.500, 180.760],
  ["M9", 57.500, 182.760],
  ["M9", 57.500, 184.760],
  ["M9", 57.500, 186.760],
  ["M9", 57.500, 188.760],
  ["M9", 57.500, 190.760],
  ["M9", 57.500, 192.760],
  ["M9", 47.500, 178.760],
  ["M9", 47.500, 180.760],
  ["M9", 47.500, 182.760],
  ["M9", 47.500, 184.760],
  ["M9", 47.500, 186.760],
  ["M9", 47.500, 188.760],
  ["M9", 47.500, 190.760],
  ["M9", 47.500, 192.760],
  ["M9", 55.000, 228.760],
  ["M9", 55.000, 230.760],
  ["M9", 55.000, 232.760],
  ["M9", 55.000, 234.760],
  ["M9", 55.000, 236.760],
  ["M9", 55.000, 238.760],
  ["M9", 55.000, 240.760],
  ["M9", 55.000, 242.760],
  ["M9", 45.000, 228.760],
  ["M9", 45.000, 230.760],
  ["M9", 45.000, 232.760],
  ["M9", 45.000, 234.760],
  ["M9", 45.000, 236.760],
  ["M9", 45.000, 238.760],
  ["M9", 45.000, 240.760],
  ["M9", 45.000, 242.760],
  ["M9", 57.500, 228.760],
  ["M9", 57.500, 230.760],
  ["M9", 57.500, 232.760],
  ["M9", 57.500, 234.760],
  ["M9", 57.500, 236.760],
  ["M9", 57.500, 238.760],
  ["M9", 57.500, 240.760],
  ["M9", 57.500, 242.760],
  ["M9", 47.500, 228.760],
  ["M9", 47.500, 230.760],
  ["M9", 47.500, 232.760],
  ["M9", 47.500, 234.760],
  ["M9", 47.500, 236.760],
  ["M9", 47.500, 238.760],
  ["M9", 47.500, 240.760],
  ["M9", 47.500, 242.760],
  ["M9", 55.000, 280.760],
  ["M9", 55.000, 282.760],
  ["M9", 55.000, 284.760],
  ["M9", 55.000, 286.760],
  ["M9", 55.000, 288.760],
  ["M9", 55.000, 290.760],
  ["M9", 55.000, 292.760],
  ["M9", 45.000, 280.760],
  ["M9", 45.000, 282.760],
  ["M9", 45.000, 284.760],
  ["M9", 45.000, 286.760],
  ["M9", 45.000, 288.760],
  ["M9", 45.000, 290.760],
  ["M9", 45.000, 292.760],
  ["M9", 57.500, 278.760],
  ["M9", 57.500, 280.760],
  ["M9", 57.500, 282.760],
  ["M9", 57.500, 284.760],
  ["M9", 57.500, 286.760],
  ["M9", 57.500, 288.760],
  ["M9", 57.500, 290.760],
  ["M9", 57.500, 292.760],
  ["M9", 47.500, 278.760],
  ["M9", 47.500, 280.760],
  ["M9", 47.500, 282.760],
  ["M9", 47.500, 284.760],
  ["M9", 47.500, 286.760],
  ["M9", 47.500, 288.760],
  ["M9", 47.500, 290.760],
  ["M9", 47.500, 292.760],
  ["M9", 55.000, 328.760],
  ["M9", 55.000, 330.760],
  ["M9", 55.000, 332.760],
  ["M9", 55.000, 334.760],
  ["M9", 55.000, 336.760],
  ["M9", 55.000, 338.760],
  ["M9", 55.000, 340.760],
  ["M9", 55.000, 342.760],
  ["M9", 45.000, 328.760],
  ["M9", 45.000, 330.760],
  ["M9", 45.000, 332.760],
  ["M9", 45.000, 334.760],
  ["M9", 45.000, 336.760],
  ["M9", 45.000, 338.760],
  ["M9", 45.000, 340.760],
  ["M9", 45.000, 342.760],
  ["M9", 57.500, 328.760],
  ["M9", 57.500, 330.760],
  ["M9", 57.500, 332.760],
  ["M9", 57.500, 334.760],
  ["M9", 57.500, 336.760],
  ["M9", 57.500, 338.760],
  ["M9", 57.500, 340.760],
  ["M9", 57.500, 342.760],
  ["M9", 47.500, 328.760],
  ["M9", 47.500, 330.760],
  ["M9", 47.500, 332.760],
  ["M9", 47.500, 334.760],
  ["M9", 47.500, 336.760],
  ["M9", 47.500, 338.760],
  ["M9", 47.500, 340.760],
  ["M9", 47.500, 342.760],
  ["M9", 107.500, 28.760],
  ["M9", 107.500, 30.760],
  ["M9", 107.500, 32.760],
  ["M9", 107.500, 34.760],
  ["M9", 107.500, 36.760],
  ["M9", 107.500, 38.760],
  ["M9", 107.500, 40.760],
  ["M9", 107.500, 42.760],
  ["M9", 97.500, 28.760],
  ["M9", 97.500, 30.760],
  ["M9", 97.500, 32.760],
  ["M9", 97.500, 34.760],
  ["M9", 97.500, 36.760],
  ["M9", 97.500, 38.760],
  ["M9", 97.500, 40.760],
  ["M9", 97.500, 42.760],
  ["M9", 107.500, 78.760],
  ["M9", 107.500, 80.760],
  ["M9", 107.500, 82.760],
  ["M9", 107.500, 84.760],
  ["M9", 107.500, 86.760],
  ["M9", 107.500, 88.760],
  ["M9", 107.500, 90.760],
  ["M9", 107.500, 92.760],
  ["M9", 97.500, 78.760],
  ["M9", 97.500, 80.760],
  ["M9", 97.500, 82.760],
  ["M9", 97.500, 84.760],
  ["M9", 97.500, 86.760],
  ["M9", 97.500, 88.760],
  ["M9", 97.500, 90.760],
  ["M9", 97.500, 92.760],
  ["M9", 107.500, 128.760],
  ["M9", 107.500, 130.760],
  ["M9", 107.500, 132.760],
  ["M9", 107.500, 134.760],
  ["M9", 107.500, 136.760],
  ["M9", 107.500, 138.760],
  ["M9", 107.500, 140.760],
  ["M9", 107.500, 142.760],
  ["M9", 97.500, 128.760],
  ["M9", 97.500, 130.760],
  ["M9", 97.500, 132.760],
  ["M9", 97.500, 134.760],
  ["M9", 97.500, 136.760],
  ["M9", 97.500, 138.760],
  ["M9", 97.500, 140.760],
  ["M9", 97.500, 142.760],
  ["M9", 107.500, 178.760],
  ["M9", 107.500, 180.760],
  ["M9", 107.500, 182.760],
  ["M9", 107.500, 184.760],
  ["M9", 107.500, 186.760],
  ["M9", 107.500, 188.760],
  ["M9", 107.500, 190.760],
  ["M9", 107.500, 192.760],
  ["M9", 97.500, 178.760],
  ["M9", 97.500, 180.760],
  ["M9", 97.500, 182.760],
  ["M9", 97.500, 184.760],
  ["M9", 97.500, 186.760],
  ["M9", 97.500, 188.760],
  ["M9", 97.500, 190.760],
  ["M9", 97.500, 192.760],
  ["M9", 107.500, 228.760],
  ["M9", 107.500, 230.760],
  ["M9", 107.500, 232.760],
  ["M9", 107.500, 234.760],
  ["M9", 107.500, 236.760],
  ["M9", 107.500, 238.760],
  ["M9", 107.500, 240.760],
  ["M9", 107.500, 242.760],
  ["M9", 97.500, 228.760],
  ["M9", 97.500, 230.760],
  ["M9", 97.500, 232.760],
  ["M9", 97.500, 234.760],
  ["M9", 97.500, 236.760],
  ["M9", 97.500, 238.760],
  ["M9", 97.500, 240.760],
  ["M9", 97.500, 242.760],
  ["M9", 107.500, 278.760],
  ["M9", 107.500, 280.760],
  ["M9", 107.500, 282.760],
  ["M9", 107.500, 284.760],
  ["M9", 107.500, 286.760],
  ["M9", 107.500, 288.760],
  ["M9", 107.500, 290.760],
  ["M9", 107.500, 292.760],
  ["M9", 97.500, 278.760],
  ["M9", 97.500, 280.760],
  ["M9", 97.500, 282.760],
  ["M9", 97.500, 284.760],
  ["M9", 97.500, 286.760],
  ["M9", 97.500, 288.760],
  ["M9", 97.500, 290.760],
  ["M9", 97.500, 292.760],
  ["M9", 107.500, 328.760],
  ["M9", 107.500, 330.760],
  ["M9", 107.500, 332.760],
  ["M9", 107.500, 334.760],
  ["M9", 107.500, 336.760],
  ["M9", 107.500, 338.760],
  ["M9", 107.500, 340.760],
  ["M9", 107.500, 342.760],
  ["M9", 97.500, 328.760],
  ["M9", 97.500, 330.760],
  ["M9", 97.500, 332.760],
  ["M9", 97.500, 334.760],
  ["M9", 97.500, 336.760],
  ["M9", 97.500, 338.760],
  ["M9", 97.500, 340.760],
  ["M9", 97.500, 342.760],
  ["M9", 157.500, 28.760],
  ["M9", 157.500, 30.760],
  ["M9", 157.500, 32.760],
  ["M9", 157.500, 34.760],
  ["M9", 157.500, 36.760],
  ["M9", 157.500, 38.760],
  ["M9", 157.500, 40.760],
  ["M9", 157.500, 42.760],
  ["M9", 147.500, 28.760],
  ["M9", 147.500, 30.760],
  ["M9", 147.500, 32.760],
  ["M9", 147.500, 34.760],
  ["M9", 147.500, 36.760],
  ["M9", 147.500, 38.760],
  ["M9", 147.500, 40.760],
  ["M9", 147.500, 42.760],
  ["M9", 157.500, 78.760],
  ["M9", 157.500, 80.760],
  ["M9", 157.500, 82.760],
  ["M9", 157.500, 84.760],
  ["M9", 157.500, 86.760],
  ["M9", 157.500, 88.760],
  ["M9", 157.500, 90.760],
  ["M9", 157.500, 92.760],
  ["M9", 147.500, 78.760],
  ["M9", 147.500, 80.760],
  ["M9", 147.500, 82.760],
  ["M9", 147.500, 84.760],
  ["M9", 147.500, 86.760],
  ["M9", 147.500, 88.760],
  ["M9", 147.500, 90.760],
  ["M9", 147.500, 92.760],
  ["M9", 157.500, 128.760],
  ["M9", 157.500, 130.760],
  ["M9", 157.500, 132.760],
  ["M9", 157.500, 134.760],
  ["M9", 157.500, 136.760],
  ["M9", 157.500, 138.760],
  ["M9", 157.500, 140.760],
  ["M9", 157.500, 142.760],
  ["M9", 147.500, 128.760],
  ["M9", 147.500, 130.760],
  ["M9", 147.500, 132.760],
  ["M9", 147.500, 134.760],
  ["M9", 147.500, 136.760],
  ["M9", 147.500, 138.760],
  ["M9", 147.500, 140.760],
  ["M9", 147.500, 142.760],
  ["M9", 157.500, 178.760],
  ["M9", 157.500, 180.760],
  ["M9", 157.500, 182.760],
  ["M9", 157.500, 184.760],
  ["M9", 157.500, 186.760],
  ["M9", 157.500, 188.760],
  ["M9", 157.500, 190.760],
  ["M9", 157.500, 192.760],
  ["M9", 147.500, 178.760],
  ["M9", 147.500, 180.760],
  ["M9", 147.500, 182.760],
  ["M9", 147.500, 184.760],
  ["M9", 147.500, 186.760],
  ["M9", 147.500, 188.760],
  ["M9", 147.500, 190.760],
  ["M9", 147.500, 192.760],
  ["M9", 157.500, 228.760],
  ["M9", 157.500, 230.760],
  ["M9", 157.500, 232.760],
  ["M9", 157.500, 234.760],
  ["M9", 157.500, 236.760],
  ["M9", 157.500, 238.760],
  ["M9", 157.500, 240.760],
  ["M9", 157.500, 242.760],
  ["M9", 147.500, 228.760],
  ["M9", 147.500, 230.760],
  ["M9", 147.500, 232.760],
  ["M9", 147.500, 234.760],
  ["M9", 147.500, 236.760],
  ["M9", 147.500, 238.760],
  ["M9", 147.500, 240.760],
  ["M9", 147.500, 242.760],
  ["M9", 157.500, 278.760],
  ["M9", 157.500, 280.760],
  ["M9", 157.500, 282.760],
  ["M9", 157.500, 284.760],
  ["M9", 157.500, 286.760],
  ["M9", 157.500, 288.760],
  ["M9", 157.500, 290.760],
  ["M9", 157.500, 292.760],
  ["M9", 147.500, 278.760],
  ["M9", 147.500, 280.760],
  ["M9", 147.500, 282.760],
  ["M9", 147.500, 284.760],
  ["M9", 147.500, 286.760],
  ["M9", 147.500, 288.760],
  ["M9", 147.500, 290.760],
  ["M9", 147.500, 292.760],
  ["M9", 157.500, 328.760],
  ["M9", 157.500, 330.760],
  ["M9", 157.500, 332.760],
  ["M9", 157.500, 334.760],
  ["M9", 157.500, 336.760],
  ["M9", 157.500, 338.760],
  ["M9", 157.500, 340.760],
  ["M9", 157.500, 342.760],
  ["M9", 147.500, 328.760],
  ["M9", 147.500, 330.760],
  ["M9", 147.500, 332.760],
  ["M9", 147.500, 334.760],
  ["M9", 147.500, 336.760],
  ["M9", 147.500, 338.760],
  ["M9", 147.500, 340.760],
  ["M9", 147.500, 342.760],
  ["M9", 207.500, 28.760],
  ["M9", 207.500, 30.760],
  ["M9", 207.500, 32.760],
  ["M9", 207.500, 34.760],
  ["M9", 207.500, 36.760],
  ["M9", 207.500, 38.760],
  ["M9", 207.500, 40.760],
  ["M9", 207.500, 42.760],
  ["M9", 197.500, 28.760],
  ["M9", 197.500, 30.760],
  ["M9", 197.500, 32.760],
  ["M9", 197.500, 34.760],
  ["M9", 197.500, 36.760],
  ["M9", 197.500, 38.760],
  ["M9", 197.500, 40.760],
  ["M9", 197.500, 42.760],
  ["M9", 207.500, 78.760],
  ["M9", 207.500, 80.760],
  ["M9", 207.500, 82.760],
  ["M9", 207.500, 84.760],
  ["M9", 207.500, 86.760],
  ["M9", 207.500, 88.760],
  ["M9", 207.500, 90.760],
  ["M9", 207.500, 92.760],
  ["M9", 197.500, 78.760],
  ["M9", 197.500, 80.760],
  ["M9", 197.500, 82.760],
  ["M9", 197.500, 84.760],
  ["M9", 197.500, 86.760],
  ["M9", 197.500, 88.760],
  ["M9", 197.500, 90.760],
  ["M9", 197.500, 92.760],
  ["M9", 207.500, 128.760],
  ["M9", 207.500, 130.760],
  ["M9", 207.500, 132.760],
  ["M9", 207.500, 134.760],
  ["M9", 207.500, 136.760],
  ["M9", 207.500, 138.760],
  ["M9", 207.500, 140.760],
  ["M9", 207.500, 142.760],
  ["M9", 197.500, 128.760],
  ["M9", 197.500, 130.760],
  ["M9", 197.500, 132.760],
  ["M9", 197.500, 134.760],
  ["M9", 197.500, 136.760],
  ["M9", 197.500, 138.760],
  ["M9", 197.500, 140.760],
  ["M9", 197.500, 142.760],
  ["M9", 207.500, 178.760],
  ["M9", 207.500, 180.760],
  ["M9", 207.500, 182.760],
  ["M9", 207.500, 184.760],
  ["M9", 207.500, 186.760],
  ["M9", 207.500, 188.760],
  ["M9", 207.500, 190.760],
  ["M9", 207.500, 192.760],
  ["M9", 197.500, 178.760],
  ["M9", 197.500, 180.760],
  ["M9", 197.500, 182.760],
  ["M9", 197.500, 184.760],
  ["M9", 197.500, 186.760],
  ["M9", 197.500, 188.760],
  ["M9", 197.500, 190.760],
  ["M9", 197.500, 192.760],
  ["M9", 207.500, 228.760],
  ["M9", 207.500, 230.760],
  ["M9", 207.500, 232.760],
  ["M9", 207.500, 234.760],
  ["M9", 207.500, 236.760],
  ["M9", 207.500, 238.760],
  ["M9", 207.500, 240.760],
  ["M9", 207.500, 242.760],
  ["M9", 197.500, 228.760],
  ["M9", 197.500, 230.760],
  ["M9", 197.500, 232.760],
  ["M9", 197.500, 234.760],
  ["M9", 197.500, 236.760],
  ["M9", 197.500, 238.760],
  ["M9", 197.500, 240.760],
  ["M9", 197.500, 242.760],
  ["M9", 207.500, 278.760],
  ["M9", 207.500, 280.760],
  ["M9", 207.500, 282.760],
  ["M9", 207.500, 284.760],
  ["M9", 207.500, 286.760],
  ["M9", 207.500, 288.760],
  ["M9", 207.500, 290.760],
  ["M9", 207.500, 292.760],
  ["M9", 197.500, 278.760],
  ["M9", 197.500, 280.760],
  ["M9", 197.500, 282.760],
  ["M9", 197.500, 284.760],
  ["M9", 197.500, 286.760],
  ["M9", 197.500, 288.760],
  ["M9", 197.500, 290.760],
  ["M9", 197.500, 292.760],
  ["M9", 207.500, 328.760],
  ["M9", 207.500, 330.760],
  ["M9", 207.500, 332.760],
  ["M9", 207.500, 334.760],
  ["M9", 207.500, 336.760],
  ["M9", 207.500, 338.760],
  ["M9", 207.500, 340.760],
  ["M9", 207.500, 342.760],
  ["M9", 197.500, 328.760],
  ["M9", 197.500, 330.760],
  ["M9", 197.500, 332.760],
  ["M9", 197.500, 334.760],
  ["M9", 197.500, 336.760],
  ["M9", 197.500, 338.760],
  ["M9", 197.500, 340.760],
  ["M9", 197.500, 342.760],
  ["M9", 255.000, 28.760],
  ["M9", 255.000, 30.760],
  ["M9", 255.000, 32.760],
  ["M9", 255.000, 34.760],
  ["M9", 255.000, 36.760],
  ["M9", 255.000, 38.760],
  ["M9", 255.000, 40.760],
  ["M9", 255.000, 42.760],
  ["M9", 245.000, 28.760],
  ["M9", 245.000, 30.760],
  ["M9", 245.000, 32.760],
  ["M9", 245.000, 34.760],
  ["M9", 245.000, 36.760],
  ["M9", 245.000, 38.760],
  ["M9", 245.000, 40.760],
  ["M9", 245.000, 42.760],
  ["M9", 257.500, 28.760],
  ["M9", 257.500, 30.760],
  ["M9", 257.500, 32.760],
  ["M9", 257.500, 34.760],
  ["M9", 257.500, 36.760],
  ["M9", 257.500, 38.760],
  ["M9", 257.500, 40.760],
  ["M9", 257.500, 42.760],
  ["M9", 247.500, 28.760],
  ["M9", 247.500, 30.760],
  ["M9", 247.500, 32.760],
  ["M9", 247.500, 34.760],
  ["M9", 247.500, 36.760],
  ["M9", 247.500, 38.760],
  ["M9", 247.500, 40.760],
  ["M9", 247.500, 42.760],
  ["M9", 255.000, 78.760],
  ["M9", 255.000, 80.760],
  ["M9", 255.000, 82.760],
  ["M9", 255.000, 84.760],
  ["M9", 255.000, 86.760],
  ["M9", 255.000, 88.760],
  ["M9", 255.000, 90.760],
  ["M9", 245.000, 78.760],
  ["M9", 245.000, 80.760],
  ["M9", 245.000, 82.760],
  ["M9", 245.000, 84.760],
  ["M9", 245.000, 86.760],
  ["M9", 245.000, 88.760],
  ["M9", 245.000, 90.760],
  ["M9", 257.500, 78.760],
  ["M9", 257.500, 80.760],
  ["M9", 257.500, 82.760],
  ["M9", 257.500, 84.760],
  ["M9", 257.500, 86.760],
  ["M9", 257.500, 88.760],
  ["M9", 257.500, 90.760],
  ["M9", 257.500, 92.760],
  ["M9", 247.500, 78.760],
  ["M9", 247.500, 80.760],
  ["M9", 247.500, 82.760],
  ["M9", 247.500, 84.760],
  ["M9", 247.500, 86.760],
  ["M9", 247.500, 88.760],
  ["M9", 247.500, 90.760],
  ["M9", 247.500, 92.760],
  ["M9", 255.000, 128.760],
  ["M9", 255.000, 130.760],
  ["M9", 255.000, 132.760],
  ["M9", 255.000, 134.760],
  ["M9", 255.000, 136.760],
  ["M9", 255.000, 138.760],
  ["M9", 255.000, 140.760],
  ["M9", 255.000, 142.760],
  ["M9", 245.000, 128.760],
  ["M9", 245.000, 130.760],
  ["M9", 245.000, 132.760],
  ["M9", 245.000, 134.760],
  ["M9", 245.000, 136.760],
  ["M9", 245.000, 138.760],
  ["M9", 245.000, 140.760],
  ["M9", 245.000, 142.760],
  ["M9", 257.500, 128.760],
  ["M9", 257.500, 130.760],
  ["M9", 257.500, 132.760],
  ["M9", 257.500, 134.760],
  ["M9", 257.500, 136.760],
  ["M9", 257.500, 138.760],
  ["M9", 257.500, 140.760],
  ["M9", 257.500, 142.760],
  ["M9", 247.500, 128.760],
  ["M9", 247.500, 130.760],
  ["M9", 247.500, 132.760],
  ["M9", 247.500, 134.760],
  ["M9", 247.500, 136.760],
  ["M9", 247.500, 138.760],
  ["M9", 247.500, 140.760],
  ["M9", 247.500, 142.760],
  ["M9", 255.000, 178.760],
  ["M9", 255.000, 180.760],
  ["M9", 255.000, 182.760],
  ["M9", 245.000, 178.760],
  ["M9", 245.000, 180.760],
  ["M9", 245.000, 182.760],
  ["M9", 255.000, 188.760],
  ["M9", 255.000, 190.760],
  ["M9", 255.000, 192.760],
  ["M9", 245.000, 188.760],
  ["M9", 245.000, 190.760],
  ["M9", 245.000, 192.760],
  ["M9", 257.500, 178.760],
  ["M9", 257.500, 180.760],
  ["M9", 257.500, 182.760],
  ["M9", 257.500, 184.760],
  ["M9", 257.500, 186.760],
  ["M9", 257.500, 188.760],
  ["M9", 257.500, 190.760],
  ["M9", 257.500, 192.760],
  ["M9", 247.500, 178.760],
  ["M9", 247.500, 180.760],
  ["M9", 247.500, 182.760],
  ["M9", 247.500, 184.760],
  ["M9", 247.500, 186.760],
  ["M9", 247.500, 188.760],
  ["M9", 247.500, 190.760],
  ["M9", 247.500, 192.760],
  ["M9", 255.000, 228.760],
  ["M9", 255.000, 230.760],
  ["M9", 255.000, 232.760],
  ["M9", 255.000, 234.760],
  ["M9", 255.000, 236.760],
  ["M9", 255.000, 238.760],
  ["M9", 255.000, 240.760],
  ["M9", 255.000, 242.760],
  ["M9", 245.000, 228.760],
  ["M9", 245.000, 230.760],
  ["M9", 245.000, 232.760],
  ["M9", 245.000, 234.760],
  ["M9", 245.000, 236.760],
  ["M9", 245.000, 238.760],
  ["M9", 245.000, 240.760],
  ["M9", 245.000, 242.760],
  ["M9", 257.500, 228.760],
  ["M9", 257.500, 230.760],
  ["M9", 257.500, 232.760],
  ["M9", 257.500, 234.760],
  ["M9", 257.500, 236.760],
  ["M9", 257.500, 238.760],
  ["M9", 257.500, 240.760],
  ["M9", 257.500, 242.760],
  ["M9", 247.500, 228.760],
  ["M9", 247.500, 230.760],
  ["M9", 247.500, 232.760],
  ["M9", 247.500, 234.760],
  ["M9", 247.500, 236.760],
  ["M9", 247.500, 238.760],
  ["M9", 247.500, 240.760],
  ["M9", 247.500, 242.760],
  ["M9", 255.000, 280.760],
  ["M9", 255.000, 282.760],
  ["M9", 255.000, 284.760],
  ["M9", 255.000, 286.760],
  ["M9", 255.000, 288.760],
  ["M9", 255.000, 290.760],
  ["M9", 255.000, 292.760],
  ["M9", 245.000, 280.760],
  ["M9", 245.000, 282.760],
  ["M9", 245.000, 284.760],
  ["M9", 245.000, 286.760],
  ["M9", 245.000, 288.760],
  ["M9", 245.000, 290.760],
  ["M9", 245.000, 292.760],
  ["M9", 257.500, 278.760],
  ["M9", 257.500, 280.760],
  ["M9", 257.500, 282.760],
  ["M9", 257.500, 284.760],
  ["M9", 257.500, 286.760],
  ["M9", 257.500, 288.760],
  ["M9", 257.500, 290.760],
  ["M9", 257.500, 292.760],
  ["M9", 247.500, 278.760],
  ["M9", 247.500, 280.760],
  ["M9", 247.500, 282.760],
  ["M9", 247.500, 284.760],
  ["M9", 247.500, 286.760],
  ["M9", 247.500, 288.760],
  ["M9", 247.500, 290.760],
  ["M9", 247.500, 292.760],
  ["M9", 255.000, 328.760],
  ["M9", 255.000, 330.760],
  ["M9", 255.000, 332.760],
  ["M9", 255.000, 334.760],
  ["M9", 255.000, 336.760],
  ["M9", 255.000, 338.760],
  ["M9", 255.000, 340.760],
  ["M9", 255.000, 342.760],
  ["M9", 245.000, 328.760],
  ["M9", 245.000, 330.760],
  ["M9", 245.000, 332.760],
  ["M9", 245.000, 334.760],
  ["M9", 245.000, 336.760],
  ["M9", 245.000, 338.760],
  ["M9", 245.000, 340.760],
  ["M9", 245.000, 342.760],
  ["M9", 257.500, 328.760],
  ["M9", 257.500, 330.760],
  ["M9", 257.500, 332.760],
  ["M9", 257.500, 334.760],
  ["M9", 257.500, 336.760],
  ["M9", 257.500, 338.760],
  ["M9", 257.500, 340.760],
  ["M9", 257.500, 342.760],
  ["M9", 247.500, 328.760],
  ["M9", 247.500, 330.760],
  ["M9", 247.500, 332.760],
  ["M9", 247.500, 334.760],
  ["M9", 247.500, 336.760],
  ["M9", 247.500, 338.760],
  ["M9", 247.500, 340.760],
  ["M9", 247.500, 342.760],
  ["M9", 297.500, 28.760],
  ["M9", 297.500, 30.760],
  ["M9", 297.500, 32.760],
  ["M9", 297.500, 34.760],
  ["M9", 297.500, 36.760],
  ["M9", 297.500, 38.760],
  ["M9", 297.500, 40.760],
  ["M9", 297.500, 42.760],
  ["M9", 297.500, 78.760],
  ["M9", 297.500, 80.760],
  ["M9", 297.500, 82.760],
  ["M9", 297.500, 84.760],
  ["M9", 297.500, 86.760],
  ["M9", 297.500, 88.760],
  ["M9", 297.500, 90.760],
  ["M9", 297.500, 92.760],
  ["M9", 297.500, 128.760],
  ["M9", 297.500, 130.760],
  ["M9", 297.500, 132.760],
  ["M9", 297.500, 134.760],
  ["M9", 297.500, 136.760],
  ["M9", 297.500, 138.760],
  ["M9", 297.500, 140.760],
  ["M9", 297.500, 142.760],
  ["M9", 297.500, 178.760],
  ["M9", 297.500, 180.760],
  ["M9", 297.500, 182.760],
  ["M9", 297.500, 184.760],
  ["M9", 297.500, 186.760],
  ["M9", 297.500, 188.760],
  ["M9", 297.500, 190.760],
  ["M9", 297.500, 192.760],
  ["M9", 297.500, 228.760],
  ["M9", 297.500, 230.760],
  ["M9", 297.500, 232.760],
  ["M9", 297.500, 234.760],
  ["M9", 297.500, 236.760],
  ["M9", 297.500, 238.760],
  ["M9", 297.500, 240.760],
  ["M9", 297.500, 242.760],
  ["M9", 297.500, 278.760],
  ["M9", 297.500, 280.760],
  ["M9", 297.500, 282.760],
  ["M9", 297.500, 284.760],
  ["M9", 297.500, 286.760],
  ["M9", 297.500, 288.760],
  ["M9", 297.500, 290.760],
  ["M9", 297.500, 292.760],
  ["M9", 297.500, 328.760],
  ["M9", 297.500, 330.760],
  ["M9", 297.500, 332.760],
  ["M9", 297.500, 334.760],
  ["M9", 297.500, 336.760],
  ["M9", 297.500, 338.760],
  ["M9", 297.500, 340.760],
  ["M9", 297.500, 342.760],
]
sources.VSS = [
  ["M9", 32.500, 3.760],
  ["M9", 32.500, 5.760],
  ["M9", 32.500, 7.760],
  ["M9", 32.500, 9.760],
  ["M9", 32.500, 11.760],
  ["M9", 32.500, 13.760],
  ["M9", 32.500, 15.760],
  ["M9", 32.500, 17.760],
  ["M9", 22.500, 3.760],
  ["M9", 22.500, 5.760],
  ["M9", 22.500, 7.760],
  ["M9", 22.500, 9.760],
  ["M9", 22.500, 11.760],
  ["M9", 22.500, 13.760],
  ["M9", 22.500, 15.760],
  ["M9", 22.500, 17.760],
  ["M9", 32.500, 53.760],
  ["M9", 32.500, 55.760],
  ["M9", 32.500, 57.760],
  ["M9", 32.500, 59.760],
  ["M9", 32.500, 61.760],
  ["M9", 32.500, 63.760],
  ["M9", 32.500, 65.760],
  ["M9", 32.500, 67.760],
  ["M9", 22.500, 53.760],
  ["M9", 22.500, 55.760],
  ["M9", 22.500, 57.760],
  ["M9", 22.500, 59.760],
  ["M9", 22.500, 61.760],
  ["M9", 22.500, 63.760],
  ["M9", 22.500, 65.760],
  ["M9", 22.500, 67.760],
  ["M9", 32.500, 103.760],
  ["M9", 32.500, 105.760],
  ["M9", 32.500, 107.760],
  ["M9", 32.500, 109.760],
  ["M9", 32.500, 111.760],
  ["M9", 32.500, 113.760],
  ["M9", 32.500, 115.760],
  ["M9", 32.500, 117.760],
  ["M9", 22.500, 103.760],
  ["M9", 22.500, 105.760],
  ["M9", 22.500, 107.760],
  ["M9", 22.500, 109.760],
  ["M9", 22.500, 111.760],
  ["M9", 22.500, 113.760],
  ["M9", 22.500, 115.760],
  ["M9", 22.500, 117.760],
  ["M9", 32.500, 153.760],
  ["M9", 32.500, 155.760],
  ["M9", 32.500, 157.760],
  ["M9", 32.500, 159.760],
  ["M9", 32.500, 161.760],
  ["M9", 32.500, 163.760],
  ["M9", 32.500, 165.760],
  ["M9", 32.500, 167.760],
  ["M9", 22.500, 153.760],
  ["M9", 22.500, 155.760],
  ["M9", 22.500, 157.760],
  ["M9", 22.500, 159.760],
  ["M9", 22.500, 161.760],
  ["M9", 22.500, 163.760],
  ["M9", 22.500, 165.760],
  ["M9", 22.500, 167.760],
  ["M9", 32.500, 203.760],
  ["M9", 32.500, 205.760],
  ["M9", 32.500, 207.760],
  ["M9", 32.500, 209.760],
  ["M9", 32.500, 211.760],
  ["M9", 32.500, 213.760],
  ["M9", 32.500, 215.760],
  ["M9", 32.500, 217.760],
  ["M9", 22.500, 203.760],
  ["M9", 22.500, 205.760],
  ["M9", 22.500, 207.760],
  ["M9", 22.500, 209.760],
  ["M9", 22.500, 211.760],
  ["M9", 22.500, 213.760],
  ["M9", 22.500, 215.760],
  ["M9", 22.500, 217.760],
  ["M9", 32.500, 253.760],
  ["M9", 32.500, 255.760],
  ["M9", 32.500, 257.760],
  ["M9", 32.500, 259.760],
  ["M9", 32.500, 261.760],
  ["M9", 32.500, 263.760],
  ["M9", 32.500, 265.760],
  ["M9", 32.500, 267.760],
  ["M9", 22.500, 253.760],
  ["M9", 22.500, 255.760],
  ["M9", 22.500, 257.760],
  ["M9", 22.500, 259.760],
  ["M9", 22.500, 261.760],
  ["M9", 22.500, 263.760],
  ["M9", 22.500, 265.760],
  ["M9", 22.500, 267.760],
  ["M9", 32.500, 303.760],
  ["M9", 32.500, 305.760],
  ["M9", 32.500, 307.760],
  ["M9", 32.500, 309.760],
  ["M9", 32.500, 311.760],
  ["M9", 32.500, 313.760],
  ["M9", 32.500, 315.760],
  ["M9", 32.500, 317.760],
  ["M9", 22.500, 303.760],
  ["M9", 22.500, 305.760],
  ["M9", 22.500, 307.760],
  ["M9", 22.500, 309.760],
  ["M9", 22.500, 311.760],
  ["M9", 22.500, 313.760],
  ["M9", 22.500, 315.760],
  ["M9", 22.500, 317.760],
  ["M9", 32.500, 353.760],
  ["M9", 32.500, 355.760],
  ["M9", 32.500, 357.760],
  ["M9", 32.500, 359.760],
  ["M9", 32.500, 361.760],
  ["M9", 32.500, 363.760],
  ["M9", 32.500, 365.760],
  ["M9", 32.500, 367.760],
  ["M9", 22.500, 353.760],
  ["M9", 22.500, 355.760],
  ["M9", 22.500, 357.760],
  ["M9", 22.500, 359.760],
  ["M9", 22.500, 361.760],
  ["M9", 22.500, 363.760],
  ["M9", 22.500, 365.760],
  ["M9", 22.500, 367.760],
  ["M9", 82.500, 3.760],
  ["M9", 82.500, 5.760],
  ["M9", 82.500, 7.760],
  ["M9", 82.500, 9.760],
  ["M9", 82.500, 11.760],
  ["M9", 82.500, 13.760],
  ["M9", 82.500, 15.760],
  ["M9", 82.500, 17.760],
  ["M9", 72.500, 3.760],
  ["M9", 72.500, 5.760],
  ["M9", 72.500, 7.760],
  ["M9", 72.500, 9.760],
  ["M9", 72.500, 11.760],
  ["M9", 72.500, 13.760],
  ["M9", 72.500, 15.760],
  ["M9", 72.500, 17.760],
  ["M9", 82.500, 53.760],
  ["M9", 82.500, 55.760],
  ["M9", 82.500, 57.760],
  ["M9", 82.500, 59.760],
  ["M9", 82.500, 61.760],
  ["M9", 82.500, 63.760],
  ["M9", 82.500, 65.760],
  ["M9", 82.500, 67.760],
  ["M9", 72.500, 53.760],
  ["M9", 72.500, 55.760],
  ["M9", 72.500, 57.760],
  ["M9", 72.500, 59.760],
  ["M9", 72.500, 61.760],
  ["M9", 72.500, 63.760],
  ["M9", 72.500, 65.760],
  ["M9", 72.500, 67.760],
  ["M9", 82.500, 103.760],
  ["M9", 82.500, 105.760],
  ["M9", 82.500, 107.760],
  ["M9", 82.500, 109.760],
  ["M9", 82.500, 111.760],
  ["M9", 82.500, 113.760],
  ["M9", 82.500, 115.760],
  ["M9", 82.500, 117.760],
  ["M9", 72.500, 103.760],
  ["M9", 72.500, 105.760],
  ["M9", 72.500, 107.760],
  ["M9", 72.500, 109.760],
  ["M9", 72.500, 111.760],
  ["M9", 72.500, 113.760],
  ["M9", 72.500, 115.760],
  ["M9", 72.500, 117.760],
  ["M9", 82.500, 153.760],
  ["M9", 82.500, 155.760],
  ["M9", 82.500, 157.760],
  ["M9", 82.500, 159.760],
  ["M9", 82.500, 161.760],
  ["M9", 82.500, 163.760],
  ["M9", 82.500, 165.760],
  ["M9", 82.500, 167.760],
  ["M9", 72.500, 153.760],
  ["M9", 72.500, 155.760],
  ["M9", 72.500, 157.760],
  ["M9", 72.500, 159.760],
  ["M9", 72.500, 161.760],
  ["M9", 72.500, 163.760],
  ["M9", 72.500, 165.760],
  ["M9", 72.500, 167.760],
  ["M9", 82.500, 203.760],
  ["M9", 82.500, 205.760],
  ["M9", 82.500, 207.760],
  ["M9", 82.500, 209.760],
  ["M9", 82.500, 211.760],
  ["M9", 82.500, 213.760],
  ["M9", 82.500, 215.760],
  ["M9", 82.500, 217.760],
  ["M9", 72.500, 203.760],
  ["M9", 72.500, 205.760],
  ["M9", 72.500, 207.760],
  ["M9", 72.500, 209.760],
  ["M9", 72.500, 211.760],
  ["M9", 72.500, 213.760],
  ["M9", 72.500, 215.760],
  ["M9", 72.500, 217.760],
  ["M9", 82.500, 253.760],
  ["M9", 82.500, 255.760],
  ["M9", 82.500, 257.760],
  ["M9", 82.500, 259.760],
  ["M9", 82.500, 261.760],
  ["M9", 82.500, 263.760],
  ["M9", 82.500, 265.760],
  ["M9", 82.500, 267.760],
  ["M9", 72.500, 253.760],
  ["M9", 72.500, 255.760],
  ["M9", 72.500, 257.760],
  ["M9", 72.500, 259.760],
  ["M9", 72.500, 261.760],
  ["M9", 72.500, 263.760],
  ["M9", 72.500, 265.760],
  ["M9", 72.500, 267.760],
  ["M9", 82.500, 303.760],
  ["M9", 82.500, 305.760],
  ["M9", 82.500, 307.760],
  ["M9", 82.500, 309.760],
  ["M9", 82.500, 311.760],
  ["M9", 82.500, 313.760],
  ["M9", 82.500, 315.760],
  ["M9", 82.500, 317.760],
  ["M9", 72.500, 303.760],
  ["M9", 72.500, 305.760],
  ["M9", 72.500, 307.760],
  ["M9", 72.500, 309.760],
  ["M9", 72.500, 311.760],
  ["M9", 72.500, 313.760],
  ["M9", 72.500, 315.760],
  ["M9", 72.500, 317.760],
  ["M9", 82.500, 353.760],
  ["M9", 82.500, 355.760],
  ["M9", 82.500, 357.760],
  ["M9", 82.500, 359.760],
  ["M9", 82.500, 361.760],
  ["M9", 82.500, 363.760],
  ["M9", 82.500, 365.760],
  ["M9", 82.500, 367.760],
  ["M9", 72.500, 353.760],
  ["M9", 72.500, 355.760],
  ["M9", 72.500, 357.760],
  ["M9", 72.500, 359.760],
  ["M9", 72.500, 361.760],
  ["M9", 72.500, 363.760],
  ["M9", 72.500, 365.760],
  ["M9", 72.500, 367.760],
  ["M9", 132.500, 3.760],
  ["M9", 132.500, 5.760],
  ["M9", 132.500, 7.760],
  ["M9", 132.500, 9.760],
  ["M9", 132.500, 11.760],
  ["M9", 132.500, 13.760],
  ["M9", 132.500, 15.760],
  ["M9", 132.500, 17.760],
  ["M9", 122.500, 3.760],
  ["M9", 122.500, 5.760],
  ["M9", 122.500, 7.760],
  ["M9", 122.500, 9.760],
  ["M9", 122.500, 11.760],
  ["M9", 122.500, 13.760],
  ["M9", 122.500, 15.760],
  ["M9", 122.500, 17.760],
  ["M9", 132.500, 53.760],
  ["M9", 132.500, 55.760],
  ["M9", 132.500, 57.760],
  ["M9", 132.500, 59.760],
  ["M9", 132.500, 61.760],
  ["M9", 132.500, 63.760],
  ["M9", 132.500, 65.760],
  ["M9", 132.500, 67.760],
  ["M9", 122.500, 53.760],
  ["M9", 122.500, 55.760],
  ["M9", 122.500, 57.760],
  ["M9", 122.500, 59.760],
  ["M9", 122.500, 61.760],
  ["M9", 122.500, 63.760],
  ["M9", 122.500, 65.760],
  ["M9", 122.500, 67.760],
  ["M9", 132.500, 103.760],
  ["M9", 132.500, 105.760],
  ["M9", 132.500, 107.760],
  ["M9", 132.500, 109.760],
  ["M9", 132.500, 111.760],
  ["M9", 132.500, 113.760],
  ["M9", 132.500, 115.760],
  ["M9", 132.500, 117.760],
  ["M9", 122.500, 103.760],
  ["M9", 122.500, 105.760],
  ["M9", 122.500, 107.760],
  ["M9", 122.500, 109.760],
  ["M9", 122.500, 111.760],
  ["M9", 122.500, 113.760],
  ["M9", 122.500, 115.760],
  ["M9", 122.500, 117.760],
  ["M9", 132.500, 153.760],
  ["M9", 132.500, 155.760],
  ["M9", 132.500, 157.760],
  ["M9", 132.500, 159.760],
  ["M9", 132.500, 161.760],
  ["M9", 132.500, 163.760],
  ["M9", 132.500, 165.760],
  ["M9", 132.500, 167.760],
  ["M9", 122.500, 153.760],
  ["M9", 122.500, 155.760],
  ["M9", 122.500, 157.760],
  ["M9", 122.500, 159.760],
  ["M9", 122.500, 161.760],
  ["M9", 122.500, 163.760],
  ["M9", 122.500, 165.760],
  ["M9", 122.500, 167.760],
  ["M9", 132.500, 203.760],
  ["M9", 132.500, 205.760],
  ["M9", 132.500, 207.760],
  ["M9", 132.500, 209.760],
  ["M9", 132.500, 211.760],
  ["M9", 132.500, 213.760],
  ["M9", 132.500, 215.760],
  ["M9", 132.500, 217.760],
  ["M9", 122.500, 203.760],
  ["M9", 122.500, 205.760],
  ["M9", 122.500, 207.760],
  ["M9", 122.500, 209.760],
  ["M9", 122.500, 211.760],
  ["M9", 122.500, 213.760],
  ["M9", 122.500, 215.760],
  ["M9", 122.500, 217.760],
  ["M9", 132.500, 253.760],
  ["M9", 132.500, 255.760],
  ["M9", 132.500, 257.760],
  ["M9", 132.500, 259.760],
  ["M9", 132.500, 261.760],
  ["M9", 132.500, 263.760],
  ["M9", 132.500, 265.760],
  ["M9", 132.500, 267.760],
  ["M9", 122.500, 253.760],
  ["M9", 122.500, 255.760],
  ["M9", 122.500, 257.760],
  ["M9", 122.500, 259.760],
  ["M9", 122.500, 261.760],
  ["M9", 122.500, 263.760],
  ["M9", 122.500, 265.760],
  ["M9", 122.500, 267.760],
  ["M9", 132.500, 303.760],
  ["M9", 132.500, 305.760],
  ["M9", 132.500, 307.760],
  ["M9", 132.500, 309.760],
  ["M9", 132.500, 311.760],
  ["M9", 132.500, 313.760],
  ["M9", 132.500, 315.760],
  ["M9", 132.500, 317.760],
  ["M9", 122.500, 303.760],
  ["M9", 122.500, 305.760],
  ["M9", 122.500, 307.760],
  ["M9", 122.500, 309.760],
  ["M9", 122.500, 311.760],
  ["M9", 122.500, 313.760],
  ["M9", 122.500, 315.760],
  ["M9", 122.500, 317.760],
  ["M9", 132.500, 353.760],
  ["M9", 132.500, 355.760],
  ["M9", 132.500, 357.760],
  ["M9", 132.500, 359.760],
  ["M9", 132.500, 361.760],
  ["M9", 132.500, 363.760],
  ["M9", 132.500, 365.760],
  ["M9", 132.500, 367.760],
  ["M9", 122.500, 353.760],
  ["M9", 122.500, 355.760],
  ["M9", 122.500, 357.760],
  ["M9", 122.500, 359.760],
  ["M9", 122.500, 361.760],
  ["M9", 122.500, 363.760],
  ["M9", 122.500, 365.760],
  ["M9", 122.500, 367.760],
  ["M9", 182.500, 3.760],
  ["M9", 182.500, 5.760],
  ["M9", 182.500, 7.760],
  ["M9", 182.500, 9.760],
  ["M9", 182.500, 11.760],
  ["M9", 182.500, 13.760],
  ["M9", 182.500, 15.760],
  ["M9", 182.500, 17.760],
  ["M9", 172.500, 3.760],
  ["M9", 172.500, 5.760],
  ["M9", 172.500, 7.760],
  ["M9", 172.500, 9.760],
  ["M9", 172.500, 11.760],
  ["M9", 172.500, 13.760],
  ["M9", 172.500, 15.760],
  ["M9", 172.500, 17.760],
  ["M9", 182.500, 53.760],
  ["M9", 182.500, 55.760],
  ["M9", 182.500, 57.760],
  ["M9", 182.500, 59.760],
  ["M9", 182.500, 61.760],
  ["M9", 182.500, 63.760],
  ["M9", 182.500, 65.760],
  ["M9", 182.500, 67.760],
  ["M9", 172.500, 53.760],
  ["M9", 172.500, 55.760],
  ["M9", 172.500, 57.760],
  ["M9", 172.500, 59.760],
  ["M9", 172.500, 61.760],
  ["M9", 172.500, 63.760],
  ["M9", 172.500, 65.760],
  ["M9", 172.500, 67.760],
  ["M9", 182.500, 103.760],
  ["M9", 182.500, 105.760],
  ["M9", 182.500, 107.760],
  ["M9", 182.500, 109.760],
  ["M9", 182.500, 111.760],
  ["M9", 182.500, 113.760],
  ["M9", 182.500, 115.760],
  ["M9", 182.500, 117.760],
  ["M9", 172.500, 103.760],
  ["M9", 172.500, 105.760],
  ["M9", 172.500, 107.760],
  ["M9", 172.500, 109.760],
  ["M9", 172.500, 111.760],
  ["M9", 172.500, 113.760],
  ["M9", 172.500, 115.760],
  ["M9", 172.500, 117.760],
  ["M9", 182.500, 153.760],
  ["M9", 182.500, 155.760],
  ["M9", 182.500, 157.760],
  ["M9", 182.500, 159.760],
  ["M9", 182.500, 161.760],
  ["M9", 182.500, 163.760],
  ["M9", 182.500, 165.760],
  ["M9", 182.500, 167.760],
  ["M9", 172.500, 153.760],
  ["M9", 172.500, 155.760],
  ["M9", 172.500, 157.760],
  ["M9", 172.500, 159.760],
  ["M9", 172.500, 161.760],
  ["M9", 172.500, 163.760],
  ["M9", 172.500, 165.760],
  ["M9", 172.500, 167.760],
  ["M9", 182.500, 203.760],
  ["M9", 182.500, 205.760],
  ["M9", 182.500, 207.760],
  ["M9", 182.500, 209.760],
  ["M9", 182.500, 211.760],
  ["M9", 182.500, 213.760],
  ["M9", 182.500, 215.760],
  ["M9", 182.500, 217.760],
  ["M9", 172.500, 203.760],
  ["M9", 172.500, 205.760],
  ["M9", 172.500, 207.760],
  ["M9", 172.500, 209.760],
  ["M9", 172.500, 211.760],
  ["M9", 172.500, 213.760],
  ["M9", 172.500, 215.760],
  ["M9", 172.500, 217.760],
  ["M9", 182.500, 253.760],
  ["M9", 182.500, 255.760],
  ["M9", 182.500, 257.760],
  ["M9", 182.500, 259.760],
  ["M9", 182.500, 261.760],
  ["M9", 182.500, 263.760],
  ["M9", 182.500, 265.760],
  ["M9", 182.500, 267.760],
  ["M9", 172.500, 253.760],
  ["M9", 172.500, 255.760],
  ["M9", 172.500, 257.760],
  ["M9", 172.500, 259.760],
  ["M9", 172.500, 261.760],
  ["M9", 172.500, 263.760],
  ["M9", 172.500, 265.760],
  ["M9", 172.500, 267.760],
  ["M9", 182.500, 303.760],
  ["M9", 182.500, 305.760],
  ["M9", 182.500, 307.760],
  ["M9", 182.500, 309.760],
  ["M9", 182.500, 311.760],
  ["M9", 182.500, 313.760],
  ["M9", 182.500, 315.760],
  ["M9", 182.500, 317.760],
  ["M9", 172.500, 303.760],
  ["M9", 172.500, 305.760],
  ["M9", 172.500, 307.760],
  ["M9", 172.500, 309.760],
  ["M9", 172.500, 311.760],
  ["M9", 172.500, 313.760],
  ["M9", 172.500, 315.760],
  ["M9", 172.500, 317.760],
  ["M9", 182.500, 353.760],
  ["M9", 182.500, 355.760],
  ["M9", 182.500, 357.760],
  ["M9", 182.500, 359.760],
  ["M9", 182.500, 361.760],
  ["M9", 182.500, 363.760],
  ["M9", 182.500, 365.760],
  ["M9", 182.500, 367.760],
  ["M9", 172.500, 353.760],
  ["M9", 172.500, 355.760],
  ["M9", 172.500, 357.760],
  ["M9", 172.500, 359.760],
  ["M9", 172.500, 361.760],
  ["M9", 172.500, 363.760],
  ["M9", 172.500, 365.760],
  ["M9", 172.500, 367.760],
  ["M9", 232.500, 3.760],
  ["M9", 232.500, 5.760],
  ["M9", 232.500, 7.760],
  ["M9", 232.500, 9.760],
  ["M9", 232.500, 11.760],
  ["M9", 232.500, 13.760],
  ["M9", 232.500, 15.760],
  ["M9", 232.500, 17.760],
  ["M9", 222.500, 3.760],
  ["M9", 222.500, 5.760],
  ["M9", 222.500, 7.760],
  ["M9", 222.500, 9.760],
  ["M9", 222.500, 11.760],
  ["M9", 222.500, 13.760],
  ["M9", 222.500, 15.760],
  ["M9", 222.500, 17.760],
  ["M9", 232.500, 53.760],
  ["M9", 232.500, 55.760],
  ["M9", 232.500, 57.760],
  ["M9", 232.500, 59.760],
  ["M9", 232.500, 61.760],
  ["M9", 232.500, 63.760],
  ["M9", 232.500, 65.760],
  ["M9", 232.500, 67.760],
  ["M9", 222.500, 53.760],
  ["M9", 222.500, 55.760],
  ["M9", 222.500, 57.760],
  ["M9", 222.500, 59.760],
  ["M9", 222.500, 61.760],
  ["M9", 222.500, 63.760],
  ["M9", 222.500, 65.760],
  ["M9", 222.500, 67.760],
  ["M9", 232.500, 103.760],
  ["M9", 232.500, 105.760],
  ["M9", 232.500, 107.760],
  ["M9", 232.500, 109.760],
  ["M9", 232.500, 111.760],
  ["M9", 232.500, 113.760],
  ["M9", 232.500, 115.760],
  ["M9", 232.500, 117.760],
  ["M9", 222.500, 103.760],
  ["M9", 222.500, 105.760],
  ["M9", 222.500, 107.760],
  ["M9", 222.500, 109.760],
  ["M9", 222.500, 111.760],
  ["M9", 222.500, 113.760],
  ["M9", 222.500, 115.760],
  ["M9", 222.500, 117.760],
  ["M9", 232.500, 153.760],
  ["M9", 232.500, 155.760],
  ["M9", 232.500, 157.760],
  ["M9", 232.500, 159.760],
  ["M9", 232.500, 161.760],
  ["M9", 232.500, 163.760],
  ["M9", 232.500, 165.760],
  ["M9", 232.500, 167.760],
  ["M9", 222.500, 153.760],
  ["M9", 222.500, 155.760],
  ["M9", 222.500, 157.760],
  ["M9", 222.500, 159.760],
  ["M9", 222.500, 161.760],
  ["M9", 222.500, 163.760],
  ["M9", 222.500, 165.760],
  ["M9", 222.500, 167.760],
  ["M9", 232.500, 203.760],
  ["M9", 232.500, 205.760],
  ["M9", 232.500, 207.760],
  ["M9", 232.500, 209.760],
  ["M9", 232.500, 211.760],
  ["M9", 232.500, 213.760],
  ["M9", 232.500, 215.760],
  ["M9", 232.500, 217.760],
  ["M9", 222.500, 203.760],
  ["M9", 222.500, 205.760],
  ["M9", 222.500, 207.760],
  ["M9", 222.500, 209.760],
  ["M9", 222.500, 211.760],
  ["M9", 222.500, 213.760],
  ["M9", 222.500, 215.760],
  ["M9", 222.500, 217.760],
  ["M9", 232.500, 253.760],
  ["M9", 232.500, 255.760],
  ["M9", 232.500, 257.760],
  ["M9", 232.500, 259.760],
  ["M9", 232.500, 261.760],
  ["M9", 232.500, 263.760],
  ["M9", 232.500, 265.760],
  ["M9", 232.500, 267.760],
  ["M9", 222.500, 253.760],
  ["M9", 222.500, 255.760],
  ["M9", 222.500, 257.760],
  ["M9", 222.500, 259.760],
  ["M9", 222.500, 261.760],
  ["M9", 222.500, 263.760],
  ["M9", 222.500, 265.760],
  ["M9", 222.500, 267.760],
  ["M9", 232.500, 303.760],
  ["M9", 232.500, 305.760],
  ["M9", 232.500, 307.760],
  ["M9", 232.500, 309.760],
  ["M9", 232.500, 311.760],
  ["M9", 232.500, 313.760],
  ["M9", 232.500, 315.760],
  ["M9", 232.500, 317.760],
  ["M9", 222.500, 303.760],
  ["M9", 222.500, 305.760],
  ["M9", 222.500, 307.760],
  ["M9", 222.500, 309.760],
  ["M9", 222.500, 311.760],
  ["M9", 222.500, 313.760],
  ["M9", 222.500, 315.760],
  ["M9", 222.500, 317.760],
  ["M9", 232.500, 353.760],
  ["M9", 232.500, 355.760],
  ["M9", 232.500, 357.760],
  ["M9", 232.500, 359.760],
  ["M9", 232.500, 361.760],
  ["M9", 232.500, 363.760],
  ["M9", 232.500, 365.760],
  ["M9", 232.500, 367.760],
  ["M9", 222.500, 353.760],
  ["M9", 222.500, 355.760],
  ["M9", 222.500, 357.760],
  ["M9", 222.500, 359.760],
  ["M9", 222.500, 361.760],
  ["M9", 222.500, 363.760],
  ["M9", 222.500, 365.760],
  ["M9", 222.500, 367.760],
  ["M9", 270.000, 5.760],
  ["M9", 270.000, 7.760],
  ["M9", 270.000, 9.760],
  ["M9", 270.000, 11.760],
  ["M9", 270.000, 13.760],
  ["M9", 270.000, 15.760],
  ["M9", 270.000, 17.760],
  ["M9", 282.500, 3.760],
  ["M9", 282.500, 5.760],
  ["M9", 282.500, 7.760],
  ["M9", 282.500, 9.760],
  ["M9", 282.500, 11.760],
  ["M9", 282.500, 13.760],
  ["M9", 282.500, 15.760],
  ["M9", 282.500, 17.760],
  ["M9", 272.500, 3.760],
  ["M9", 272.500, 5.760],
  ["M9", 272.500, 7.760],
  ["M9", 272.500, 9.760],
  ["M9", 272.500, 11.760],
  ["M9", 272.500, 13.760],
  ["M9", 272.500, 15.760],
  ["M9", 272.500, 17.760],
  ["M9", 270.000, 53.760],
  ["M9", 270.000, 55.760],
  ["M9", 270.000, 57.760],
  ["M9", 270.000, 59.760],
  ["M9", 270.000, 61.760],
  ["M9", 270.000, 63.760],
  ["M9", 270.000, 65.760],
  ["M9", 270.000, 67.760],
  ["M9", 282.500, 53.760],
  ["M9", 282.500, 55.760],
  ["M9", 282.500, 57.760],
  ["M9", 282.500, 59.760],
  ["M9", 282.500, 61.760],
  ["M9", 282.500, 63.760],
  ["M9", 282.500, 65.760],
  ["M9", 282.500, 67.760],
  ["M9", 272.500, 53.760],
  ["M9", 272.500, 55.760],
  ["M9", 272.500, 57.760],
  ["M9", 272.500, 59.760],
  ["M9", 272.500, 61.760],
  ["M9", 272.500, 63.760],
  ["M9", 272.500, 65.760],
  ["M9", 272.500, 67.760],
  ["M9", 270.000, 103.760],
  ["M9", 270.000, 105.760],
  ["M9", 270.000, 107.760],
  ["M9", 270.000, 109.760],
  ["M9", 270.000, 111.760],
  ["M9", 270.000, 113.760],
  ["M9", 270.000, 115.760],
  ["M9", 270.000, 117.760],
  ["M9", 282.500, 103.760],
  ["M9", 282.500, 105.760],
  ["M9", 282.500, 107.760],
  ["M9", 282.500, 109.760],
  ["M9", 282.500, 111.760],
  ["M9", 282.500, 113.760],
  ["M9", 282.500, 115.760],
  ["M9", 282.500, 117.760],
  ["M9", 272.500, 103.760],
  ["M9", 272.500, 105.760],
  ["M9", 272.500, 107.760],
  ["M9", 272.500, 109.760],
  ["M9", 272.500, 111.760],
  ["M9", 272.500, 113.760],
  ["M9", 272.500, 115.760],
  ["M9", 272.500, 117.760],
  ["M9", 270.000, 153.760],
  ["M9", 270.000, 155.760],
  ["M9", 270.000, 157.760],
  ["M9", 270.000, 159.760],
  ["M9", 270.000, 161.760],
  ["M9", 270.000, 163.760],
  ["M9", 270.000, 165.760],
  ["M9", 270.000, 167.760],
  ["M9", 282.500, 153.760],
  ["M9", 282.500, 155.760],
  ["M9", 282.500, 157.760],
  ["M9", 282.500, 159.760],
  ["M9", 282.500, 161.760],
  ["M9", 282.500, 163.760],
  ["M9", 282.500, 165.760],
  ["M9", 282.500, 167.760],
  ["M9", 272.500, 153.760],
  ["M9", 272.500, 155.760],
  ["M9", 272.500, 157.760],
  ["M9", 272.500, 159.760],
  ["M9", 272.500, 161.760],
  ["M9", 272.500, 163.760],
  ["M9", 272.500, 165.760],
  ["M9", 272.500, 167.760],
  ["M9", 270.000, 203.760],
  ["M9", 270.000, 205.760],
  ["M9", 270.000, 207.760],
  ["M9", 270.000, 209.760],
  ["M9", 270.000, 211.760],
  ["M9", 270.000, 213.760],
  ["M9", 270.000, 215.760],
  ["M9", 270.000, 217.760],
  ["M9", 282.500, 203.760],
  ["M9", 282.500, 205.760],
  ["M9", 282.500, 207.760],
  ["M9", 282.500, 209.760],
  ["M9", 282.500, 211.760],
  ["M9", 282.500, 213.760],
  ["M9", 282.500, 215.760],
  ["M9", 282.500, 217.760],
  ["M9", 272.500, 203.760],
  ["M9", 272.500, 205.760],
  ["M9", 272.500, 207.760],
  ["M9", 272.500, 209.760],
  ["M9", 272.500, 211.760],
  ["M9", 272.500, 213.760],
  ["M9", 272.500, 215.760],
  ["M9", 272.500, 217.760],
  ["M9", 270.000, 253.760],
  ["M9", 270.000, 255.760],
  ["M9", 270.000, 257.760],
  ["M9", 270.000, 259.760],
  ["M9", 270.000, 261.760],
  ["M9", 270.000, 263.760],
  ["M9", 270.000, 265.760],
  ["M9", 270.000, 267.760],
  ["M9", 282.500, 253.760],
  ["M9", 282.500, 255.760],
  ["M9", 282.500, 257.760],
  ["M9", 282.500, 259.760],
  ["M9", 282.500, 261.760],
  ["M9", 282.500, 263.760],
  ["M9", 282.500, 265.760],
  ["M9", 282.500, 267.760],
  ["M9", 272.500, 253.760],
  ["M9", 272.500, 255.760],
  ["M9", 272.500, 257.760],
  ["M9", 272.500, 259.760],
  ["M9", 272.500, 261.760],
  ["M9", 272.500, 263.760],
  ["M9", 272.500, 265.760],
  ["M9", 272.500, 267.760],
  ["M9", 270.000, 303.760],
  ["M9", 270.000, 305.760],
  ["M9", 270.000, 307.760],
  ["M9", 270.000, 309.760],
  ["M9", 270.000, 311.760],
  ["M9", 270.000, 313.760],
  ["M9", 270.000, 315.760],
  ["M9", 270.000, 317.760],
  ["M9", 282.500, 303.760],
  ["M9", 282.500, 305.760],
  ["M9", 282.500, 307.760],
  ["M9", 282.500, 309.760],
  ["M9", 282.500, 311.760],
  ["M9", 282.500, 313.760],
  ["M9", 282.500, 315.760],
  ["M9", 282.500, 317.760],
  ["M9", 272.500, 303.760],
  ["M9", 272.500, 305.760],
  ["M9", 272.500, 307.760],
  ["M9", 272.500, 309.760],
  ["M9", 272.500, 311.760],
  ["M9", 272.500, 313.760],
  ["M9", 272.500, 315.760],
  ["M9", 272.500, 317.760],
  ["M9", 270.000, 353.760],
  ["M9", 270.000, 355.760],
  ["M9", 270.000, 357.760],
  ["M9", 270.000, 359.760],
  ["M9", 270.000, 361.760],
  ["M9", 270.000, 363.760],
  ["M9", 270.000, 365.760],
  ["M9", 282.500, 353.760],
  ["M9", 282.500, 355.760],
  ["M9", 282.500, 357.760],
  ["M9", 282.500, 359.760],
  ["M9", 282.500, 361.760],
  ["M9", 282.500, 363.760],
  ["M9", 282.500, 365.760],
  ["M9", 282.500, 367.760],
  ["M9", 272.500, 353.760],
  ["M9", 272.500, 355.760],
  ["M9", 272.500, 357.760],
  ["M9", 272.500, 359.760],
  ["M9", 272.500, 361.760],
  ["M9", 272.500, 363.760],
  ["M9", 272.500, 365.760],
  ["M9", 272.500, 367.760],
]

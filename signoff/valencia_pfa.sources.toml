# Generated from the final layout by flow/power_sources.tcl (make power-sources). Do not edit.
# Feed points of the parent's M7 power array, 30.0 um apart for each rail
[power]
sources.VDD = [
  ["M7", 19.080, 19.080],
  ["M7", 49.080, 19.080],
  ["M7", 79.080, 19.080],
  ["M7", 109.080, 19.080],
  ["M7", 139.080, 19.080],
  ["M7", 169.080, 19.080],
  ["M7", 199.080, 19.080],
  ["M7", 229.080, 19.080],
  ["M7", 259.080, 19.080],
  ["M7", 19.080, 49.080],
  ["M7", 49.080, 49.080],
  ["M7", 79.080, 49.080],
  ["M7", 109.080, 49.080],
  ["M7", 139.080, 49.080],
  ["M7", 169.080, 49.080],
  ["M7", 199.080, 49.080],
  ["M7", 229.080, 49.080],
  ["M7", 259.080, 49.080],
  ["M7", 19.080, 79.080],
  ["M7", 49.080, 79.080],
  ["M7", 79.080, 79.080],
  ["M7", 109.080, 79.080],
  ["M7", 139.080, 79.080],
  ["M7", 169.080, 79.080],
  ["M7", 199.080, 79.080],
  ["M7", 229.080, 79.080],
  ["M7", 259.080, 79.080],
  ["M7", 19.080, 109.080],
  ["M7", 49.080, 109.080],
  ["M7", 79.080, 109.080],
  ["M7", 109.080, 109.080],
  ["M7", 139.080, 109.080],
  ["M7", 169.080, 109.080],
  ["M7", 199.080, 109.080],
  ["M7", 229.080, 109.080],
  ["M7", 259.080, 109.080],
  ["M7", 19.080, 139.080],
  ["M7", 49.080, 139.080],
  ["M7", 79.080, 139.080],
  ["M7", 109.080, 139.080],
  ["M7", 139.080, 139.080],
  ["M7", 169.080, 139.080],
  ["M7", 199.080, 139.080],
  ["M7", 229.080, 139.080],
  ["M7", 259.080, 139.080],
  ["M7", 19.080, 169.080],
  ["M7", 49.080, 169.080],
  ["M7", 79.080, 169.080],
  ["M7", 109.080, 169.080],
  ["M7", 139.080, 169.080],
  ["M7", 169.080, 169.080],
  ["M7", 199.080, 169.080],
  ["M7", 229.080, 169.080],
  ["M7", 259.080, 169.080],
  ["M7", 19.080, 199.080],
  ["M7", 49.080, 199.080],
  ["M7", 79.080, 199.080],
  ["M7", 109.080, 199.080],
  ["M7", 139.080, 199.080],
  ["M7", 169.080, 199.080],
  ["M7", 199.080, 199.080],
  ["M7", 229.080, 199.080],
  ["M7", 259.080, 199.080],
  ["M7", 19.080, 229.080],
  ["M7", 49.080, 229.080],
  ["M7", 79.080, 229.080],
  ["M7", 109.080, 229.080],
  ["M7", 139.080, 229.080],
  ["M7", 169.080, 229.080],
  ["M7", 199.080, 229.080],
  ["M7", 229.080, 229.080],
  ["M7", 259.080, 229.080],
  ["M7", 19.080, 259.080],
  ["M7", 49.080, 259.080],
  ["M7", 79.080, 259.080],
  ["M7", 109.080, 259.080],
  ["M7", 139.080, 259.080],
  ["M7", 169.080, 259.080],
  ["M7", 199.080, 259.080],
  ["M7", 229.080, 259.080],
  ["M7", 259.080, 259.080],
  ["M7", 19.080, 289.080],
  ["M7", 49.080, 289.080],
  ["M7", 79.080, 289.080],
  ["M7", 109.080, 289.080],
  ["M7", 139.080, 289.080],
  ["M7", 169.080, 289.080],
  ["M7", 199.080, 289.080],
  ["M7", 229.080, 289.080],
  ["M7", 259.080, 289.080],
  ["M7", 19.080, 319.080],
  ["M7", 49.080, 319.080],
  ["M7", 79.080, 319.080],
  ["M7", 109.080, 319.080],
  ["M7", 139.080, 319.080],
  ["M7", 169.080, 319.080],
  ["M7", 199.080, 319.080],
  ["M7", 229.080, 319.080],
  ["M7", 259.080, 319.080],
]
sources.VSS = [
  ["M7", 4.080, 4.080],
  ["M7", 34.080, 4.080],
  ["M7", 64.080, 4.080],
  ["M7", 94.080, 4.080],
  ["M7", 124.080, 4.080],
  ["M7", 154.080, 4.080],
  ["M7", 184.080, 4.080],
  ["M7", 214.080, 4.080],
  ["M7", 244.080, 4.080],
  ["M7", 4.080, 34.080],
  ["M7", 34.080, 34.080],
  ["M7", 64.080, 34.080],
  ["M7", 94.080, 34.080],
  ["M7", 124.080, 34.080],
  ["M7", 154.080, 34.080],
  ["M7", 184.080, 34.080],
  ["M7", 214.080, 34.080],
  ["M7", 244.080, 34.080],
  ["M7", 4.080, 64.080],
  ["M7", 34.080, 64.080],
  ["M7", 64.080, 64.080],
  ["M7", 94.080, 64.080],
  ["M7", 124.080, 64.080],
  ["M7", 154.080, 64.080],
  ["M7", 184.080, 64.080],
  ["M7", 214.080, 64.080],
  ["M7", 244.080, 64.080],
  ["M7", 4.080, 94.080],
  ["M7", 34.080, 94.080],
  ["M7", 64.080, 94.080],
  ["M7", 94.080, 94.080],
  ["M7", 124.080, 94.080],
  ["M7", 154.080, 94.080],
  ["M7", 184.080, 94.080],
  ["M7", 214.080, 94.080],
  ["M7", 244.080, 94.080],
  ["M7", 4.080, 124.080],
  ["M7", 34.080, 124.080],
  ["M7", 64.080, 124.080],
  ["M7", 94.080, 124.080],
  ["M7", 124.080, 124.080],
  ["M7", 154.080, 124.080],
  ["M7", 184.080, 124.080],
  ["M7", 214.080, 124.080],
  ["M7", 244.080, 124.080],
  ["M7", 4.080, 154.080],
  ["M7", 34.080, 154.080],
  ["M7", 64.080, 154.080],
  ["M7", 94.080, 154.080],
  ["M7", 124.080, 154.080],
  ["M7", 154.080, 154.080],
  ["M7", 184.080, 154.080],
  ["M7", 214.080, 154.080],
  ["M7", 244.080, 154.080],
  ["M7", 4.080, 184.080],
  ["M7", 34.080, 184.080],
  ["M7", 64.080, 184.080],
  ["M7", 94.080, 184.080],
  ["M7", 124.080, 184.080],
  ["M7", 154.080, 184.080],
  ["M7", 184.080, 184.080],
  ["M7", 214.080, 184.080],
  ["M7", 244.080, 184.080],
  ["M7", 4.080, 214.080],
  ["M7", 34.080, 214.080],
  ["M7", 64.080, 214.080],
  ["M7", 94.080, 214.080],
  ["M7", 124.080, 214.080],
  ["M7", 154.080, 214.080],
  ["M7", 184.080, 214.080],
  ["M7", 214.080, 214.080],
  ["M7", 244.080, 214.080],
  ["M7", 4.080, 244.080],
  ["M7", 34.080, 244.080],
  ["M7", 64.080, 244.080],
  ["M7", 94.080, 244.080],
  ["M7", 124.080, 244.080],
  ["M7", 154.080, 244.080],
  ["M7", 184.080, 244.080],
  ["M7", 214.080, 244.080],
  ["M7", 244.080, 244.080],
  ["M7", 4.080, 274.080],
  ["M7", 34.080, 274.080],
  ["M7", 64.080, 274.080],
  ["M7", 94.080, 274.080],
  ["M7", 124.080, 274.080],
  ["M7", 154.080, 274.080],
  ["M7", 184.080, 274.080],
  ["M7", 214.080, 274.080],
  ["M7", 244.080, 274.080],
  ["M7", 4.080, 304.080],
  ["M7", 34.080, 304.080],
  ["M7", 64.080, 304.080],
  ["M7", 94.080, 304.080],
  ["M7", 124.080, 304.080],
  ["M7", 154.080, 304.080],
  ["M7", 184.080, 304.080],
  ["M7", 214.080, 304.080],
  ["M7", 244.080, 304.080],
  ["M7", 4.080, 334.080],
  ["M7", 34.080, 334.080],
  ["M7", 64.080, 334.080],
  ["M7", 94.080, 334.080],
  ["M7", 124.080, 334.080],
  ["M7", 154.080, 334.080],
  ["M7", 184.080, 334.080],
  ["M7", 214.080, 334.080],
  ["M7", 244.080, 334.080],
]

# Generated from the final layout by flow/power_sources.tcl (make power-sources). Do not edit.
# Feed points of the parent's M7 power array, 30.0 um apart for each rail
[power]
sources.VDD = [
  ["M7", 16.580, 16.080],
  ["M7", 43.580, 16.080],
  ["M7", 75.980, 16.080],
  ["M7", 108.380, 16.080],
  ["M7", 135.380, 16.080],
  ["M7", 167.780, 16.080],
  ["M7", 194.780, 16.080],
  ["M7", 227.180, 16.080],
  ["M7", 254.180, 16.080],
  ["M7", 16.580, 46.080],
  ["M7", 43.580, 46.080],
  ["M7", 75.980, 46.080],
  ["M7", 108.380, 46.080],
  ["M7", 135.380, 46.080],
  ["M7", 167.780, 46.080],
  ["M7", 194.780, 46.080],
  ["M7", 227.180, 46.080],
  ["M7", 254.180, 46.080],
  ["M7", 16.580, 76.080],
  ["M7", 43.580, 76.080],
  ["M7", 75.980, 76.080],
  ["M7", 108.380, 76.080],
  ["M7", 135.380, 76.080],
  ["M7", 167.780, 76.080],
  ["M7", 194.780, 76.080],
  ["M7", 227.180, 76.080],
  ["M7", 254.180, 76.080],
  ["M7", 16.580, 106.080],
  ["M7", 43.580, 106.080],
  ["M7", 75.980, 106.080],
  ["M7", 108.380, 106.080],
  ["M7", 135.380, 106.080],
  ["M7", 167.780, 106.080],
  ["M7", 194.780, 106.080],
  ["M7", 227.180, 106.080],
  ["M7", 254.180, 106.080],
  ["M7", 16.580, 136.080],
  ["M7", 43.580, 136.080],
  ["M7", 75.980, 136.080],
  ["M7", 108.380, 136.080],
  ["M7", 135.380, 136.080],
  ["M7", 167.780, 136.080],
  ["M7", 194.780, 136.080],
  ["M7", 227.180, 136.080],
  ["M7", 254.180, 136.080],
  ["M7", 16.580, 166.080],
  ["M7", 43.580, 166.080],
  ["M7", 75.980, 166.080],
  ["M7", 108.380, 166.080],
  ["M7", 135.380, 166.080],
  ["M7", 167.780, 166.080],
  ["M7", 194.780, 166.080],
  ["M7", 227.180, 166.080],
  ["M7", 254.180, 166.080],
  ["M7", 16.580, 196.080],
  ["M7", 43.580, 196.080],
  ["M7", 75.980, 196.080],
  ["M7", 108.380, 196.080],
  ["M7", 135.380, 196.080],
  ["M7", 167.780, 196.080],
  ["M7", 194.780, 196.080],
  ["M7", 227.180, 196.080],
  ["M7", 254.180, 196.080],
  ["M7", 16.580, 226.080],
  ["M7", 43.580, 226.080],
  ["M7", 75.980, 226.080],
  ["M7", 108.380, 226.080],
  ["M7", 135.380, 226.080],
  ["M7", 167.780, 226.080],
  ["M7", 194.780, 226.080],
  ["M7", 227.180, 226.080],
  ["M7", 254.180, 226.080],
  ["M7", 16.580, 256.080],
  ["M7", 43.580, 256.080],
  ["M7", 75.980, 256.080],
  ["M7", 108.380, 256.080],
  ["M7", 135.380, 256.080],
  ["M7", 167.780, 256.080],
  ["M7", 194.780, 256.080],
  ["M7", 227.180, 256.080],
  ["M7", 254.180, 256.080],
  ["M7", 16.580, 286.080],
  ["M7", 43.580, 286.080],
  ["M7", 75.980, 286.080],
  ["M7", 108.380, 286.080],
  ["M7", 135.380, 286.080],
  ["M7", 167.780, 286.080],
  ["M7", 194.780, 286.080],
  ["M7", 227.180, 286.080],
  ["M7", 254.180, 286.080],
  ["M7", 16.580, 316.080],
  ["M7", 43.580, 316.080],
  ["M7", 75.980, 316.080],
  ["M7", 108.380, 316.080],
  ["M7", 135.380, 316.080],
  ["M7", 167.780, 316.080],
  ["M7", 194.780, 316.080],
  ["M7", 227.180, 316.080],
  ["M7", 254.180, 316.080],
]
sources.VSS = [
  ["M7", 30.080, 31.080],
  ["M7", 62.480, 31.080],
  ["M7", 89.480, 31.080],
  ["M7", 121.880, 31.080],
  ["M7", 148.880, 31.080],
  ["M7", 181.280, 31.080],
  ["M7", 213.680, 31.080],
  ["M7", 240.680, 31.080],
  ["M7", 30.080, 61.080],
  ["M7", 62.480, 61.080],
  ["M7", 89.480, 61.080],
  ["M7", 121.880, 61.080],
  ["M7", 148.880, 61.080],
  ["M7", 181.280, 61.080],
  ["M7", 213.680, 61.080],
  ["M7", 240.680, 61.080],
  ["M7", 30.080, 91.080],
  ["M7", 62.480, 91.080],
  ["M7", 89.480, 91.080],
  ["M7", 121.880, 91.080],
  ["M7", 148.880, 91.080],
  ["M7", 181.280, 91.080],
  ["M7", 213.680, 91.080],
  ["M7", 240.680, 91.080],
  ["M7", 30.080, 121.080],
  ["M7", 62.480, 121.080],
  ["M7", 89.480, 121.080],
  ["M7", 121.880, 121.080],
  ["M7", 148.880, 121.080],
  ["M7", 181.280, 121.080],
  ["M7", 213.680, 121.080],
  ["M7", 240.680, 121.080],
  ["M7", 30.080, 151.080],
  ["M7", 62.480, 151.080],
  ["M7", 89.480, 151.080],
  ["M7", 121.880, 151.080],
  ["M7", 148.880, 151.080],
  ["M7", 181.280, 151.080],
  ["M7", 213.680, 151.080],
  ["M7", 240.680, 151.080],
  ["M7", 30.080, 181.080],
  ["M7", 62.480, 181.080],
  ["M7", 89.480, 181.080],
  ["M7", 121.880, 181.080],
  ["M7", 148.880, 181.080],
  ["M7", 181.280, 181.080],
  ["M7", 213.680, 181.080],
  ["M7", 240.680, 181.080],
  ["M7", 30.080, 211.080],
  ["M7", 62.480, 211.080],
  ["M7", 89.480, 211.080],
  ["M7", 121.880, 211.080],
  ["M7", 148.880, 211.080],
  ["M7", 181.280, 211.080],
  ["M7", 213.680, 211.080],
  ["M7", 240.680, 211.080],
  ["M7", 30.080, 241.080],
  ["M7", 62.480, 241.080],
  ["M7", 89.480, 241.080],
  ["M7", 121.880, 241.080],
  ["M7", 148.880, 241.080],
  ["M7", 181.280, 241.080],
  ["M7", 213.680, 241.080],
  ["M7", 240.680, 241.080],
  ["M7", 30.080, 271.080],
  ["M7", 62.480, 271.080],
  ["M7", 89.480, 271.080],
  ["M7", 121.880, 271.080],
  ["M7", 148.880, 271.080],
  ["M7", 181.280, 271.080],
  ["M7", 213.680, 271.080],
  ["M7", 240.680, 271.080],
  ["M7", 30.080, 301.080],
  ["M7", 62.480, 301.080],
  ["M7", 89.480, 301.080],
  ["M7", 121.880, 301.080],
  ["M7", 148.880, 301.080],
  ["M7", 181.280, 301.080],
  ["M7", 213.680, 301.080],
  ["M7", 240.680, 301.080],
  ["M7", 30.080, 331.080],
  ["M7", 62.480, 331.080],
  ["M7", 89.480, 331.080],
  ["M7", 121.880, 331.080],
  ["M7", 148.880, 331.080],
  ["M7", 181.280, 331.080],
  ["M7", 213.680, 331.080],
  ["M7", 240.680, 331.080],
]

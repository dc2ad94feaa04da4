# Feed points on M9 under the package bumps, written by scripts/bumps.tcl from the built grid.
# signoff/guillemot_saq.toml includes a committed copy, which must equal the last build's.
[power]
sources.VDD = [
  ["M9", 31.400, 19.000],
  ["M9", 31.400, 25.000],
  ["M9", 31.400, 31.000],
  ["M9", 28.200, 19.000],
  ["M9", 28.200, 25.000],
  ["M9", 28.200, 31.000],
  ["M9", 25.000, 19.000],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 31.000],
  ["M9", 21.800, 19.000],
  ["M9", 21.800, 25.000],
  ["M9", 21.800, 31.000],
  ["M9", 18.600, 19.000],
  ["M9", 18.600, 25.000],
  ["M9", 18.600, 31.000],
  ["M9", 31.400, 69.000],
  ["M9", 31.400, 75.000],
  ["M9", 31.400, 81.000],
  ["M9", 28.200, 69.000],
  ["M9", 28.200, 75.000],
  ["M9", 28.200, 81.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 81.000],
  ["M9", 21.800, 69.000],
  ["M9", 21.800, 75.000],
  ["M9", 21.800, 81.000],
  ["M9", 18.600, 69.000],
  ["M9", 18.600, 75.000],
  ["M9", 18.600, 81.000],
  ["M9", 31.400, 119.000],
  ["M9", 31.400, 125.000],
  ["M9", 31.400, 131.000],
  ["M9", 28.200, 119.000],
  ["M9", 28.200, 125.000],
  ["M9", 28.200, 131.000],
  ["M9", 25.000, 119.000],
  ["M9", 25.000, 125.000],
  ["M9", 25.000, 131.000],
  ["M9", 21.800, 119.000],
  ["M9", 21.800, 125.000],
  ["M9", 21.800, 131.000],
  ["M9", 18.600, 119.000],
  ["M9", 18.600, 125.000],
  ["M9", 18.600, 131.000],
  ["M9", 31.400, 169.000],
  ["M9", 31.400, 175.000],
  ["M9", 31.400, 181.000],
  ["M9", 28.200, 169.000],
  ["M9", 28.200, 175.000],
  ["M9", 28.200, 181.000],
  ["M9", 25.000, 169.000],
  ["M9", 25.000, 175.000],
  ["M9", 25.000, 181.000],
  ["M9", 21.800, 169.000],
  ["M9", 21.800, 175.000],
  ["M9", 21.800, 181.000],
  ["M9", 18.600, 169.000],
  ["M9", 18.600, 175.000],
  ["M9", 18.600, 181.000],
  ["M9", 131.400, 19.000],
  ["M9", 131.400, 25.000],
  ["M9", 131.400, 31.000],
  ["M9", 128.200, 19.000],
  ["M9", 128.200, 25.000],
  ["M9", 128.200, 31.000],
  ["M9", 125.000, 19.000],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 31.000],
  ["M9", 121.800, 19.000],
  ["M9", 121.800, 25.000],
  ["M9", 121.800, 31.000],
  ["M9", 118.600, 19.000],
  ["M9", 118.600, 25.000],
  ["M9", 118.600, 31.000],
  ["M9", 131.400, 69.000],
  ["M9", 131.400, 75.000],
  ["M9", 131.400, 81.000],
  ["M9", 128.200, 69.000],
  ["M9", 128.200, 75.000],
  ["M9", 128.200, 81.000],
  ["M9", 125.000, 69.000],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 81.000],
  ["M9", 121.800, 69.000],
  ["M9", 121.800, 75.000],
  ["M9", 121.800, 81.000],
  ["M9", 118.600, 69.000],
  ["M9", 118.600, 75.000],
  ["M9", 118.600, 81.000],
  ["M9", 131.400, 119.000],
  ["M9", 131.400, 125.000],
  ["M9", 131.400, 131.000],
  ["M9", 128.200, 119.000],
  ["M9", 128.200, 125.000],
  ["M9", 128.200, 131.000],
  ["M9", 125.000, 119.000],
  ["M9", 125.000, 125.000],
  ["M9", 125.000, 131.000],
  ["M9", 121.800, 119.000],
  ["M9", 121.800, 125.000],
  ["M9", 121.800, 131.000],
  ["M9", 118.600, 119.000],
  ["M9", 118.600, 125.000],
  ["M9", 118.600, 131.000],
  ["M9", 131.400, 169.000],
  ["M9", 131.400, 175.000],
  ["M9", 131.400, 181.000],
  ["M9", 128.200, 169.000],
  ["M9", 128.200, 175.000],
  ["M9", 128.200, 181.000],
  ["M9", 125.000, 169.000],
  ["M9", 125.000, 175.000],
  ["M9", 125.000, 181.000],
  ["M9", 121.800, 169.000],
  ["M9", 121.800, 175.000],
  ["M9", 121.800, 181.000],
  ["M9", 118.600, 169.000],
  ["M9", 118.600, 175.000],
  ["M9", 118.600, 181.000]
]
sources.VSS = [
  ["M9", 81.400, 19.000],
  ["M9", 81.400, 25.000],
  ["M9", 81.400, 31.000],
  ["M9", 78.200, 19.000],
  ["M9", 78.200, 25.000],
  ["M9", 78.200, 31.000],
  ["M9", 75.000, 19.000],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 31.000],
  ["M9", 71.800, 19.000],
  ["M9", 71.800, 25.000],
  ["M9", 71.800, 31.000],
  ["M9", 68.600, 19.000],
  ["M9", 68.600, 25.000],
  ["M9", 68.600, 31.000],
  ["M9", 81.400, 69.000],
  ["M9", 81.400, 75.000],
  ["M9", 81.400, 81.000],
  ["M9", 78.200, 69.000],
  ["M9", 78.200, 75.000],
  ["M9", 78.200, 81.000],
  ["M9", 75.000, 69.000],
  ["M9", 75.000, 75.000],
  ["M9", 75.000, 81.000],
  ["M9", 71.800, 69.000],
  ["M9", 71.800, 75.000],
  ["M9", 71.800, 81.000],
  ["M9", 68.600, 69.000],
  ["M9", 68.600, 75.000],
  ["M9", 68.600, 81.000],
  ["M9", 81.400, 119.000],
  ["M9", 81.400, 125.000],
  ["M9", 81.400, 131.000],
  ["M9", 78.200, 119.000],
  ["M9", 78.200, 125.000],
  ["M9", 78.200, 131.000],
  ["M9", 75.000, 119.000],
  ["M9", 75.000, 125.000],
  ["M9", 75.000, 131.000],
  ["M9", 71.800, 119.000],
  ["M9", 71.800, 125.000],
  ["M9", 71.800, 131.000],
  ["M9", 68.600, 119.000],
  ["M9", 68.600, 125.000],
  ["M9", 68.600, 131.000],
  ["M9", 81.400, 169.000],
  ["M9", 81.400, 175.000],
  ["M9", 81.400, 181.000],
  ["M9", 78.200, 169.000],
  ["M9", 78.200, 175.000],
  ["M9", 78.200, 181.000],
  ["M9", 75.000, 169.000],
  ["M9", 75.000, 175.000],
  ["M9", 75.000, 181.000],
  ["M9", 71.800, 169.000],
  ["M9", 71.800, 175.000],
  ["M9", 71.800, 181.000],
  ["M9", 68.600, 169.000],
  ["M9", 68.600, 175.000],
  ["M9", 68.600, 181.000],
  ["M9", 181.400, 19.000],
  ["M9", 181.400, 25.000],
  ["M9", 181.400, 31.000],
  ["M9", 178.200, 19.000],
  ["M9", 178.200, 25.000],
  ["M9", 178.200, 31.000],
  ["M9", 175.000, 19.000],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 31.000],
  ["M9", 171.800, 19.000],
  ["M9", 171.800, 25.000],
  ["M9", 171.800, 31.000],
  ["M9", 168.600, 19.000],
  ["M9", 168.600, 25.000],
  ["M9", 168.600, 31.000],
  ["M9", 181.400, 69.000],
  ["M9", 181.400, 75.000],
  ["M9", 181.400, 81.000],
  ["M9", 178.200, 69.000],
  ["M9", 178.200, 75.000],
  ["M9", 178.200, 81.000],
  ["M9", 175.000, 69.000],
  ["M9", 175.000, 75.000],
  ["M9", 175.000, 81.000],
  ["M9", 171.800, 69.000],
  ["M9", 171.800, 75.000],
  ["M9", 171.800, 81.000],
  ["M9", 168.600, 69.000],
  ["M9", 168.600, 75.000],
  ["M9", 168.600, 81.000],
  ["M9", 181.400, 119.000],
  ["M9", 181.400, 125.000],
  ["M9", 181.400, 131.000],
  ["M9", 178.200, 119.000],
  ["M9", 178.200, 125.000],
  ["M9", 178.200, 131.000],
  ["M9", 175.000, 119.000],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 131.000],
  ["M9", 171.800, 119.000],
  ["M9", 171.800, 125.000],
  ["M9", 171.800, 131.000],
  ["M9", 168.600, 119.000],
  ["M9", 168.600, 125.000],
  ["M9", 168.600, 131.000],
  ["M9", 181.400, 169.000],
  ["M9", 181.400, 175.000],
  ["M9", 181.400, 181.000],
  ["M9", 178.200, 169.000],
  ["M9", 178.200, 175.000],
  ["M9", 178.200, 181.000],
  ["M9", 175.000, 169.000],
  ["M9", 175.000, 175.000],
  ["M9", 175.000, 181.000],
  ["M9", 171.800, 169.000],
  ["M9", 171.800, 175.000],
  ["M9", 171.800, 181.000],
  ["M9", 168.600, 169.000],
  ["M9", 168.600, 175.000],
  ["M9", 168.600, 181.000]
]

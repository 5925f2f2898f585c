[power]
sources.VDD = [
  ["M9", 69.880, 45.700],
  ["M9", 18.680, 95.700],
  ["M9", 121.080, 95.700],
  ["M9", 69.880, 145.700],
  ["M9", 18.680, 195.700],
  ["M9", 121.080, 195.700],
  ["M9", 69.880, 245.700],
  ["M9", 18.680, 295.700],
  ["M9", 121.080, 295.700],
  ["M9", 69.880, 345.700],
  ["M9", 18.680, 395.700],
  ["M9", 121.080, 395.700],
  ["M9", 69.880, 445.700],
]
sources.VSS = [
  ["M9", 21.880, 45.700],
  ["M9", 124.280, 45.700],
  ["M9", 73.080, 95.700],
  ["M9", 21.880, 145.700],
  ["M9", 124.280, 145.700],
  ["M9", 73.080, 195.700],
  ["M9", 21.880, 245.700],
  ["M9", 124.280, 245.700],
  ["M9", 73.080, 295.700],
  ["M9", 21.880, 345.700],
  ["M9", 124.280, 345.700],
  ["M9", 73.080, 395.700],
  ["M9", 21.880, 445.700],
  ["M9", 124.280, 445.700],
]

[power]
sources.VDD = [
  ["M9", 76.280, 46.510],
  ["M9", 25.080, 96.510],
  ["M9", 121.080, 96.510],
  ["M9", 76.280, 146.510],
  ["M9", 25.080, 196.510],
  ["M9", 121.080, 196.510],
  ["M9", 76.280, 246.510],
  ["M9", 25.080, 296.510],
  ["M9", 121.080, 296.510],
  ["M9", 76.280, 346.510],
  ["M9", 25.080, 396.510],
  ["M9", 121.080, 396.510],
  ["M9", 76.280, 446.510],
]
sources.VSS = [
  ["M9", 21.880, 46.510],
  ["M9", 124.280, 46.510],
  ["M9", 73.080, 96.510],
  ["M9", 21.880, 146.510],
  ["M9", 124.280, 146.510],
  ["M9", 73.080, 196.510],
  ["M9", 21.880, 246.510],
  ["M9", 124.280, 246.510],
  ["M9", 73.080, 296.510],
  ["M9", 21.880, 346.510],
  ["M9", 124.280, 346.510],
  ["M9", 73.080, 396.510],
  ["M9", 21.880, 446.510],
  ["M9", 124.280, 446.510],
]

# Written by scripts/bumps.py from flow/mru_l2/config.mk.
[power]
sources.VDD = [
  ["M9", 8.68, 13.2], ["M9", 8.68, 19.2], ["M9", 8.68, 25.2],
  ["M9", 51.88, 13.2], ["M9", 51.88, 19.2], ["M9", 51.88, 25.2],
  ["M9", 95.08, 13.2], ["M9", 95.08, 19.2], ["M9", 95.08, 25.2],
  ["M9", 138.28, 13.2], ["M9", 138.28, 19.2], ["M9", 138.28, 25.2],
  ["M9", 30.28, 56.4], ["M9", 30.28, 62.4], ["M9", 30.28, 68.4],
  ["M9", 73.48, 56.4], ["M9", 73.48, 62.4], ["M9", 73.48, 68.4],
  ["M9", 116.68, 56.4], ["M9", 116.68, 62.4], ["M9", 116.68, 68.4],
  ["M9", 8.68, 99.6], ["M9", 8.68, 105.6], ["M9", 8.68, 111.6],
  ["M9", 51.88, 99.6], ["M9", 51.88, 105.6], ["M9", 51.88, 111.6],
  ["M9", 95.08, 99.6], ["M9", 95.08, 105.6], ["M9", 95.08, 111.6],
  ["M9", 138.28, 99.6], ["M9", 138.28, 105.6], ["M9", 138.28, 111.6],
  ["M9", 30.28, 142.8], ["M9", 30.28, 148.8], ["M9", 30.28, 154.8],
  ["M9", 73.48, 142.8], ["M9", 73.48, 148.8], ["M9", 73.48, 154.8],
  ["M9", 116.68, 142.8], ["M9", 116.68, 148.8], ["M9", 116.68, 154.8],
  ["M9", 8.68, 186.0], ["M9", 8.68, 192.0], ["M9", 8.68, 198.0],
  ["M9", 51.88, 186.0], ["M9", 51.88, 192.0], ["M9", 51.88, 198.0],
  ["M9", 95.08, 186.0], ["M9", 95.08, 192.0], ["M9", 95.08, 198.0],
  ["M9", 138.28, 186.0], ["M9", 138.28, 192.0], ["M9", 138.28, 198.0],
]
sources.VSS = [
  ["M9", 5.08, 34.8], ["M9", 5.08, 40.8], ["M9", 5.08, 46.8],
  ["M9", 48.28, 34.8], ["M9", 48.28, 40.8], ["M9", 48.28, 46.8],
  ["M9", 91.48, 34.8], ["M9", 91.48, 40.8], ["M9", 91.48, 46.8],
  ["M9", 134.68, 34.8], ["M9", 134.68, 40.8], ["M9", 134.68, 46.8],
  ["M9", 26.68, 78.0], ["M9", 26.68, 84.0], ["M9", 26.68, 90.0],
  ["M9", 69.88, 78.0], ["M9", 69.88, 84.0], ["M9", 69.88, 90.0],
  ["M9", 113.08, 78.0], ["M9", 113.08, 84.0], ["M9", 113.08, 90.0],
  ["M9", 5.08, 121.2], ["M9", 5.08, 127.2], ["M9", 5.08, 133.2],
  ["M9", 48.28, 121.2], ["M9", 48.28, 127.2], ["M9", 48.28, 133.2],
  ["M9", 91.48, 121.2], ["M9", 91.48, 127.2], ["M9", 91.48, 133.2],
  ["M9", 134.68, 121.2], ["M9", 134.68, 127.2], ["M9", 134.68, 133.2],
  ["M9", 26.68, 164.4], ["M9", 26.68, 170.4], ["M9", 26.68, 176.4],
  ["M9", 69.88, 164.4], ["M9", 69.88, 170.4], ["M9", 69.88, 176.4],
  ["M9", 113.08, 164.4], ["M9", 113.08, 170.4], ["M9", 113.08, 176.4],
  ["M9", 5.08, 207.6], ["M9", 5.08, 213.6], ["M9", 5.08, 219.6],
  ["M9", 48.28, 207.6], ["M9", 48.28, 213.6], ["M9", 48.28, 219.6],
  ["M9", 91.48, 207.6], ["M9", 91.48, 213.6], ["M9", 91.48, 219.6],
  ["M9", 134.68, 207.6], ["M9", 134.68, 213.6], ["M9", 134.68, 219.6],
]

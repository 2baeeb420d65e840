# Feed points where each bump's pad covers M9 straps of its net, from the grid that the flow built.
# Written by make top-power-sources.
[power]
sources.VDD = [["M9", 38.333, 9.45], ["M9", 38.333, 14.45], ["M9", 34.333, 9.45], ["M9", 34.333, 14.45], ["M9", 30.333, 9.45], ["M9", 30.333, 14.45], ["M9", 26.333, 9.45], ["M9", 26.333, 14.45], ["M9", 38.333, 51.1], ["M9", 38.333, 56.1], ["M9", 38.333, 61.1], ["M9", 38.333, 66.1], ["M9", 34.333, 51.1], ["M9", 34.333, 56.1], ["M9", 34.333, 61.1], ["M9", 34.333, 66.1], ["M9", 30.333, 51.1], ["M9", 30.333, 56.1], ["M9", 30.333, 61.1], ["M9", 30.333, 66.1], ["M9", 26.333, 51.1], ["M9", 26.333, 56.1], ["M9", 26.333, 61.1], ["M9", 26.333, 66.1], ["M9", 38.333, 101.1], ["M9", 38.333, 106.1], ["M9", 38.333, 111.1], ["M9", 38.333, 116.1], ["M9", 34.333, 101.1], ["M9", 34.333, 106.1], ["M9", 34.333, 111.1], ["M9", 34.333, 116.1], ["M9", 30.333, 101.1], ["M9", 30.333, 106.1], ["M9", 30.333, 111.1], ["M9", 30.333, 116.1], ["M9", 26.333, 101.1], ["M9", 26.333, 106.1], ["M9", 26.333, 111.1], ["M9", 26.333, 116.1], ["M9", 38.333, 151.1], ["M9", 38.333, 156.1], ["M9", 38.333, 161.1], ["M9", 38.333, 166.1], ["M9", 34.333, 151.1], ["M9", 34.333, 156.1], ["M9", 34.333, 161.1], ["M9", 34.333, 166.1], ["M9", 30.333, 151.1], ["M9", 30.333, 156.1], ["M9", 30.333, 161.1], ["M9", 30.333, 166.1], ["M9", 26.333, 151.1], ["M9", 26.333, 156.1], ["M9", 26.333, 161.1], ["M9", 26.333, 166.1], ["M9", 38.333, 201.1], ["M9", 38.333, 206.1], ["M9", 38.333, 211.1], ["M9", 38.333, 216.1], ["M9", 34.333, 201.1], ["M9", 34.333, 206.1], ["M9", 34.333, 211.1], ["M9", 34.333, 216.1], ["M9", 30.333, 201.1], ["M9", 30.333, 206.1], ["M9", 30.333, 211.1], ["M9", 30.333, 216.1], ["M9", 26.333, 201.1], ["M9", 26.333, 206.1], ["M9", 26.333, 211.1], ["M9", 26.333, 216.1], ["M9", 38.333, 251.1], ["M9", 38.333, 256.1], ["M9", 38.333, 261.1], ["M9", 38.333, 266.1], ["M9", 34.333, 251.1], ["M9", 34.333, 256.1], ["M9", 34.333, 261.1], ["M9", 34.333, 266.1], ["M9", 30.333, 251.1], ["M9", 30.333, 256.1], ["M9", 30.333, 261.1], ["M9", 30.333, 266.1], ["M9", 26.333, 251.1], ["M9", 26.333, 256.1], ["M9", 26.333, 261.1], ["M9", 26.333, 266.1], ["M9", 38.333, 301.1], ["M9", 38.333, 306.1], ["M9", 38.333, 311.1], ["M9", 38.333, 316.1], ["M9", 34.333, 301.1], ["M9", 34.333, 306.1], ["M9", 34.333, 311.1], ["M9", 34.333, 316.1], ["M9", 30.333, 301.1], ["M9", 30.333, 306.1], ["M9", 30.333, 311.1], ["M9", 30.333, 316.1], ["M9", 26.333, 301.1], ["M9", 26.333, 306.1], ["M9", 26.333, 311.1], ["M9", 26.333, 316.1], ["M9", 38.333, 352.95], ["M9", 38.333, 357.95], ["M9", 38.333, 362.95], ["M9", 34.333, 352.95], ["M9", 34.333, 357.95], ["M9", 34.333, 362.95], ["M9", 30.333, 352.95], ["M9", 30.333, 357.95], ["M9", 30.333, 362.95], ["M9", 26.333, 352.95], ["M9", 26.333, 357.95], ["M9", 26.333, 362.95], ["M9", 138.333, 9.45], ["M9", 138.333, 14.45], ["M9", 134.333, 9.45], ["M9", 134.333, 14.45], ["M9", 130.333, 9.45], ["M9", 130.333, 14.45], ["M9", 126.333, 9.45], ["M9", 126.333, 14.45], ["M9", 138.333, 51.1], ["M9", 138.333, 56.1], ["M9", 138.333, 61.1], ["M9", 138.333, 66.1], ["M9", 134.333, 51.1], ["M9", 134.333, 56.1], ["M9", 134.333, 61.1], ["M9", 134.333, 66.1], ["M9", 130.333, 51.1], ["M9", 130.333, 56.1], ["M9", 130.333, 61.1], ["M9", 130.333, 66.1], ["M9", 126.333, 51.1], ["M9", 126.333, 56.1], ["M9", 126.333, 61.1], ["M9", 126.333, 66.1], ["M9", 138.333, 101.1], ["M9", 138.333, 106.1], ["M9", 138.333, 111.1], ["M9", 138.333, 116.1], ["M9", 134.333, 101.1], ["M9", 134.333, 106.1], ["M9", 134.333, 111.1], ["M9", 134.333, 116.1], ["M9", 130.333, 101.1], ["M9", 130.333, 106.1], ["M9", 130.333, 111.1], ["M9", 130.333, 116.1], ["M9", 126.333, 101.1], ["M9", 126.333, 106.1], ["M9", 126.333, 111.1], ["M9", 126.333, 116.1], ["M9", 138.333, 151.1], ["M9", 138.333, 156.1], ["M9", 138.333, 161.1], ["M9", 138.333, 166.1], ["M9", 134.333, 151.1], ["M9", 134.333, 156.1], ["M9", 134.333, 161.1], ["M9", 134.333, 166.1], ["M9", 130.333, 151.1], ["M9", 130.333, 156.1], ["M9", 130.333, 161.1], ["M9", 130.333, 166.1], ["M9", 126.333, 151.1], ["M9", 126.333, 156.1], ["M9", 126.333, 161.1], ["M9", 126.333, 166.1], ["M9", 138.333, 201.1], ["M9", 138.333, 206.1], ["M9", 138.333, 211.1], ["M9", 138.333, 216.1], ["M9", 134.333, 201.1], ["M9", 134.333, 206.1], ["M9", 134.333, 211.1], ["M9", 134.333, 216.1], ["M9", 130.333, 201.1], ["M9", 130.333, 206.1], ["M9", 130.333, 211.1], ["M9", 130.333, 216.1], ["M9", 126.333, 201.1], ["M9", 126.333, 206.1], ["M9", 126.333, 211.1], ["M9", 126.333, 216.1], ["M9", 138.333, 251.1], ["M9", 138.333, 256.1], ["M9", 138.333, 261.1], ["M9", 138.333, 266.1], ["M9", 134.333, 251.1], ["M9", 134.333, 256.1], ["M9", 134.333, 261.1], ["M9", 134.333, 266.1], ["M9", 130.333, 251.1], ["M9", 130.333, 256.1], ["M9", 130.333, 261.1], ["M9", 130.333, 266.1], ["M9", 126.333, 251.1], ["M9", 126.333, 256.1], ["M9", 126.333, 261.1], ["M9", 126.333, 266.1], ["M9", 138.333, 301.1], ["M9", 138.333, 306.1], ["M9", 138.333, 311.1], ["M9", 138.333, 316.1], ["M9", 134.333, 301.1], ["M9", 134.333, 306.1], ["M9", 134.333, 311.1], ["M9", 134.333, 316.1], ["M9", 130.333, 301.1], ["M9", 130.333, 306.1], ["M9", 130.333, 311.1], ["M9", 130.333, 316.1], ["M9", 126.333, 301.1], ["M9", 126.333, 306.1], ["M9", 126.333, 311.1], ["M9", 126.333, 316.1], ["M9", 138.333, 352.95], ["M9", 138.333, 357.95], ["M9", 138.333, 362.95], ["M9", 134.333, 352.95], ["M9", 134.333, 357.95], ["M9", 134.333, 362.95], ["M9", 130.333, 352.95], ["M9", 130.333, 357.95], ["M9", 130.333, 362.95], ["M9", 126.333, 352.95], ["M9", 126.333, 357.95], ["M9", 126.333, 362.95], ["M9", 238.333, 9.45], ["M9", 238.333, 14.45], ["M9", 234.333, 9.45], ["M9", 234.333, 14.45], ["M9", 230.333, 9.45], ["M9", 230.333, 14.45], ["M9", 226.333, 9.45], ["M9", 226.333, 14.45], ["M9", 238.333, 51.1], ["M9", 238.333, 56.1], ["M9", 238.333, 61.1], ["M9", 238.333, 66.1], ["M9", 234.333, 51.1], ["M9", 234.333, 56.1], ["M9", 234.333, 61.1], ["M9", 234.333, 66.1], ["M9", 230.333, 51.1], ["M9", 230.333, 56.1], ["M9", 230.333, 61.1], ["M9", 230.333, 66.1], ["M9", 226.333, 51.1], ["M9", 226.333, 56.1], ["M9", 226.333, 61.1], ["M9", 226.333, 66.1], ["M9", 238.333, 101.1], ["M9", 238.333, 106.1], ["M9", 238.333, 111.1], ["M9", 238.333, 116.1], ["M9", 234.333, 101.1], ["M9", 234.333, 106.1], ["M9", 234.333, 111.1], ["M9", 234.333, 116.1], ["M9", 230.333, 101.1], ["M9", 230.333, 106.1], ["M9", 230.333, 111.1], ["M9", 230.333, 116.1], ["M9", 226.333, 101.1], ["M9", 226.333, 106.1], ["M9", 226.333, 111.1], ["M9", 226.333, 116.1], ["M9", 238.333, 151.1], ["M9", 238.333, 156.1], ["M9", 238.333, 161.1], ["M9", 238.333, 166.1], ["M9", 234.333, 151.1], ["M9", 234.333, 156.1], ["M9", 234.333, 161.1], ["M9", 234.333, 166.1], ["M9", 230.333, 151.1], ["M9", 230.333, 156.1], ["M9", 230.333, 161.1], ["M9", 230.333, 166.1], ["M9", 226.333, 151.1], ["M9", 226.333, 156.1], ["M9", 226.333, 161.1], ["M9", 226.333, 166.1], ["M9", 238.333, 201.1], ["M9", 238.333, 206.1], ["M9", 238.333, 211.1], ["M9", 238.333, 216.1], ["M9", 234.333, 201.1], ["M9", 234.333, 206.1], ["M9", 234.333, 211.1], ["M9", 234.333, 216.1], ["M9", 230.333, 201.1], ["M9", 230.333, 206.1], ["M9", 230.333, 211.1], ["M9", 230.333, 216.1], ["M9", 226.333, 201.1], ["M9", 226.333, 206.1], ["M9", 226.333, 211.1], ["M9", 226.333, 216.1], ["M9", 238.333, 251.1], ["M9", 238.333, 256.1], ["M9", 238.333, 261.1], ["M9", 238.333, 266.1], ["M9", 234.333, 251.1], ["M9", 234.333, 256.1], ["M9", 234.333, 261.1], ["M9", 234.333, 266.1], ["M9", 230.333, 251.1], ["M9", 230.333, 256.1], ["M9", 230.333, 261.1], ["M9", 230.333, 266.1], ["M9", 226.333, 251.1], ["M9", 226.333, 256.1], ["M9", 226.333, 261.1], ["M9", 226.333, 266.1], ["M9", 238.333, 301.1], ["M9", 238.333, 306.1], ["M9", 238.333, 311.1], ["M9", 238.333, 316.1], ["M9", 234.333, 301.1], ["M9", 234.333, 306.1], ["M9", 234.333, 311.1], ["M9", 234.333, 316.1], ["M9", 230.333, 301.1], ["M9", 230.333, 306.1], ["M9", 230.333, 311.1], ["M9", 230.333, 316.1], ["M9", 226.333, 301.1], ["M9", 226.333, 306.1], ["M9", 226.333, 311.1], ["M9", 226.333, 316.1], ["M9", 238.333, 352.95], ["M9", 238.333, 357.95], ["M9", 238.333, 362.95], ["M9", 234.333, 352.95], ["M9", 234.333, 357.95], ["M9", 234.333, 362.95], ["M9", 230.333, 352.95], ["M9", 230.333, 357.95], ["M9", 230.333, 362.95], ["M9", 226.333, 352.95], ["M9", 226.333, 357.95], ["M9", 226.333, 362.95], ["M9", 338.333, 9.45], ["M9", 338.333, 14.45], ["M9", 334.333, 9.45], ["M9", 334.333, 14.45], ["M9", 330.333, 9.45], ["M9", 330.333, 14.45], ["M9", 326.333, 9.45], ["M9", 326.333, 14.45], ["M9", 338.333, 51.1], ["M9", 338.333, 56.1], ["M9", 338.333, 61.1], ["M9", 338.333, 66.1], ["M9", 334.333, 51.1], ["M9", 334.333, 56.1], ["M9", 334.333, 61.1], ["M9", 334.333, 66.1], ["M9", 330.333, 51.1], ["M9", 330.333, 56.1], ["M9", 330.333, 61.1], ["M9", 330.333, 66.1], ["M9", 326.333, 51.1], ["M9", 326.333, 56.1], ["M9", 326.333, 61.1], ["M9", 326.333, 66.1], ["M9", 338.333, 101.1], ["M9", 338.333, 106.1], ["M9", 338.333, 111.1], ["M9", 338.333, 116.1], ["M9", 334.333, 101.1], ["M9", 334.333, 106.1], ["M9", 334.333, 111.1], ["M9", 334.333, 116.1], ["M9", 330.333, 101.1], ["M9", 330.333, 106.1], ["M9", 330.333, 111.1], ["M9", 330.333, 116.1], ["M9", 326.333, 101.1], ["M9", 326.333, 106.1], ["M9", 326.333, 111.1], ["M9", 326.333, 116.1], ["M9", 338.333, 151.1], ["M9", 338.333, 156.1], ["M9", 338.333, 161.1], ["M9", 338.333, 166.1], ["M9", 334.333, 151.1], ["M9", 334.333, 156.1], ["M9", 334.333, 161.1], ["M9", 334.333, 166.1], ["M9", 330.333, 151.1], ["M9", 330.333, 156.1], ["M9", 330.333, 161.1], ["M9", 330.333, 166.1], ["M9", 326.333, 151.1], ["M9", 326.333, 156.1], ["M9", 326.333, 161.1], ["M9", 326.333, 166.1], ["M9", 338.333, 202.35], ["M9", 338.333, 207.35], ["M9", 338.333, 212.35], ["M9", 334.333, 202.35], ["M9", 334.333, 207.35], ["M9", 334.333, 212.35], ["M9", 330.333, 202.35], ["M9", 330.333, 207.35], ["M9", 330.333, 212.35], ["M9", 326.333, 202.35], ["M9", 326.333, 207.35], ["M9", 326.333, 212.35]]
sources.VSS = [["M9", 88.333, 4.25], ["M9", 88.333, 9.25], ["M9", 88.333, 14.25], ["M9", 84.333, 4.25], ["M9", 84.333, 9.25], ["M9", 84.333, 14.25], ["M9", 80.333, 4.25], ["M9", 80.333, 9.25], ["M9", 80.333, 14.25], ["M9", 76.333, 4.25], ["M9", 76.333, 9.25], ["M9", 76.333, 14.25], ["M9", 88.333, 51.1], ["M9", 88.333, 56.1], ["M9", 88.333, 61.1], ["M9", 88.333, 66.1], ["M9", 84.333, 51.1], ["M9", 84.333, 56.1], ["M9", 84.333, 61.1], ["M9", 84.333, 66.1], ["M9", 80.333, 51.1], ["M9", 80.333, 56.1], ["M9", 80.333, 61.1], ["M9", 80.333, 66.1], ["M9", 76.333, 51.1], ["M9", 76.333, 56.1], ["M9", 76.333, 61.1], ["M9", 76.333, 66.1], ["M9", 88.333, 101.1], ["M9", 88.333, 106.1], ["M9", 88.333, 111.1], ["M9", 88.333, 116.1], ["M9", 84.333, 101.1], ["M9", 84.333, 106.1], ["M9", 84.333, 111.1], ["M9", 84.333, 116.1], ["M9", 80.333, 101.1], ["M9", 80.333, 106.1], ["M9", 80.333, 111.1], ["M9", 80.333, 116.1], ["M9", 76.333, 101.1], ["M9", 76.333, 106.1], ["M9", 76.333, 111.1], ["M9", 76.333, 116.1], ["M9", 88.333, 151.1], ["M9", 88.333, 156.1], ["M9", 88.333, 161.1], ["M9", 88.333, 166.1], ["M9", 84.333, 151.1], ["M9", 84.333, 156.1], ["M9", 84.333, 161.1], ["M9", 84.333, 166.1], ["M9", 80.333, 151.1], ["M9", 80.333, 156.1], ["M9", 80.333, 161.1], ["M9", 80.333, 166.1], ["M9", 76.333, 151.1], ["M9", 76.333, 156.1], ["M9", 76.333, 161.1], ["M9", 76.333, 166.1], ["M9", 88.333, 201.1], ["M9", 88.333, 206.1], ["M9", 88.333, 211.1], ["M9", 88.333, 216.1], ["M9", 84.333, 201.1], ["M9", 84.333, 206.1], ["M9", 84.333, 211.1], ["M9", 84.333, 216.1], ["M9", 80.333, 201.1], ["M9", 80.333, 206.1], ["M9", 80.333, 211.1], ["M9", 80.333, 216.1], ["M9", 76.333, 201.1], ["M9", 76.333, 206.1], ["M9", 76.333, 211.1], ["M9", 76.333, 216.1], ["M9", 88.333, 251.1], ["M9", 88.333, 256.1], ["M9", 88.333, 261.1], ["M9", 88.333, 266.1], ["M9", 84.333, 251.1], ["M9", 84.333, 256.1], ["M9", 84.333, 261.1], ["M9", 84.333, 266.1], ["M9", 80.333, 251.1], ["M9", 80.333, 256.1], ["M9", 80.333, 261.1], ["M9", 80.333, 266.1], ["M9", 76.333, 251.1], ["M9", 76.333, 256.1], ["M9", 76.333, 261.1], ["M9", 76.333, 266.1], ["M9", 88.333, 301.1], ["M9", 88.333, 306.1], ["M9", 88.333, 311.1], ["M9", 88.333, 316.1], ["M9", 84.333, 301.1], ["M9", 84.333, 306.1], ["M9", 84.333, 311.1], ["M9", 84.333, 316.1], ["M9", 80.333, 301.1], ["M9", 80.333, 306.1], ["M9", 80.333, 311.1], ["M9", 80.333, 316.1], ["M9", 76.333, 301.1], ["M9", 76.333, 306.1], ["M9", 76.333, 311.1], ["M9", 76.333, 316.1], ["M9", 88.333, 352.75], ["M9", 88.333, 357.75], ["M9", 84.333, 352.75], ["M9", 84.333, 357.75], ["M9", 80.333, 352.75], ["M9", 80.333, 357.75], ["M9", 76.333, 352.75], ["M9", 76.333, 357.75], ["M9", 188.333, 4.25], ["M9", 188.333, 9.25], ["M9", 188.333, 14.25], ["M9", 184.333, 4.25], ["M9", 184.333, 9.25], ["M9", 184.333, 14.25], ["M9", 180.333, 4.25], ["M9", 180.333, 9.25], ["M9", 180.333, 14.25], ["M9", 176.333, 4.25], ["M9", 176.333, 9.25], ["M9", 176.333, 14.25], ["M9", 188.333, 51.1], ["M9", 188.333, 56.1], ["M9", 188.333, 61.1], ["M9", 188.333, 66.1], ["M9", 184.333, 51.1], ["M9", 184.333, 56.1], ["M9", 184.333, 61.1], ["M9", 184.333, 66.1], ["M9", 180.333, 51.1], ["M9", 180.333, 56.1], ["M9", 180.333, 61.1], ["M9", 180.333, 66.1], ["M9", 176.333, 51.1], ["M9", 176.333, 56.1], ["M9", 176.333, 61.1], ["M9", 176.333, 66.1], ["M9", 188.333, 101.1], ["M9", 188.333, 106.1], ["M9", 188.333, 111.1], ["M9", 188.333, 116.1], ["M9", 184.333, 101.1], ["M9", 184.333, 106.1], ["M9", 184.333, 111.1], ["M9", 184.333, 116.1], ["M9", 180.333, 101.1], ["M9", 180.333, 106.1], ["M9", 180.333, 111.1], ["M9", 180.333, 116.1], ["M9", 176.333, 101.1], ["M9", 176.333, 106.1], ["M9", 176.333, 111.1], ["M9", 176.333, 116.1], ["M9", 188.333, 151.1], ["M9", 188.333, 156.1], ["M9", 188.333, 161.1], ["M9", 188.333, 166.1], ["M9", 184.333, 151.1], ["M9", 184.333, 156.1], ["M9", 184.333, 161.1], ["M9", 184.333, 166.1], ["M9", 180.333, 151.1], ["M9", 180.333, 156.1], ["M9", 180.333, 161.1], ["M9", 180.333, 166.1], ["M9", 176.333, 151.1], ["M9", 176.333, 156.1], ["M9", 176.333, 161.1], ["M9", 176.333, 166.1], ["M9", 188.333, 201.1], ["M9", 188.333, 206.1], ["M9", 188.333, 211.1], ["M9", 188.333, 216.1], ["M9", 184.333, 201.1], ["M9", 184.333, 206.1], ["M9", 184.333, 211.1], ["M9", 184.333, 216.1], ["M9", 180.333, 201.1], ["M9", 180.333, 206.1], ["M9", 180.333, 211.1], ["M9", 180.333, 216.1], ["M9", 176.333, 201.1], ["M9", 176.333, 206.1], ["M9", 176.333, 211.1], ["M9", 176.333, 216.1], ["M9", 188.333, 251.1], ["M9", 188.333, 256.1], ["M9", 188.333, 261.1], ["M9", 188.333, 266.1], ["M9", 184.333, 251.1], ["M9", 184.333, 256.1], ["M9", 184.333, 261.1], ["M9", 184.333, 266.1], ["M9", 180.333, 251.1], ["M9", 180.333, 256.1], ["M9", 180.333, 261.1], ["M9", 180.333, 266.1], ["M9", 176.333, 251.1], ["M9", 176.333, 256.1], ["M9", 176.333, 261.1], ["M9", 176.333, 266.1], ["M9", 188.333, 301.1], ["M9", 188.333, 306.1], ["M9", 188.333, 311.1], ["M9", 188.333, 316.1], ["M9", 184.333, 301.1], ["M9", 184.333, 306.1], ["M9", 184.333, 311.1], ["M9", 184.333, 316.1], ["M9", 180.333, 301.1], ["M9", 180.333, 306.1], ["M9", 180.333, 311.1], ["M9", 180.333, 316.1], ["M9", 176.333, 301.1], ["M9", 176.333, 306.1], ["M9", 176.333, 311.1], ["M9", 176.333, 316.1], ["M9", 188.333, 352.75], ["M9", 188.333, 357.75], ["M9", 184.333, 352.75], ["M9", 184.333, 357.75], ["M9", 180.333, 352.75], ["M9", 180.333, 357.75], ["M9", 176.333, 352.75], ["M9", 176.333, 357.75], ["M9", 288.333, 4.25], ["M9", 288.333, 9.25], ["M9", 288.333, 14.25], ["M9", 284.333, 4.25], ["M9", 284.333, 9.25], ["M9", 284.333, 14.25], ["M9", 280.333, 4.25], ["M9", 280.333, 9.25], ["M9", 280.333, 14.25], ["M9", 276.333, 4.25], ["M9", 276.333, 9.25], ["M9", 276.333, 14.25], ["M9", 288.333, 51.1], ["M9", 288.333, 56.1], ["M9", 288.333, 61.1], ["M9", 288.333, 66.1], ["M9", 284.333, 51.1], ["M9", 284.333, 56.1], ["M9", 284.333, 61.1], ["M9", 284.333, 66.1], ["M9", 280.333, 51.1], ["M9", 280.333, 56.1], ["M9", 280.333, 61.1], ["M9", 280.333, 66.1], ["M9", 276.333, 51.1], ["M9", 276.333, 56.1], ["M9", 276.333, 61.1], ["M9", 276.333, 66.1], ["M9", 288.333, 101.1], ["M9", 288.333, 106.1], ["M9", 288.333, 111.1], ["M9", 288.333, 116.1], ["M9", 284.333, 101.1], ["M9", 284.333, 106.1], ["M9", 284.333, 111.1], ["M9", 284.333, 116.1], ["M9", 280.333, 101.1], ["M9", 280.333, 106.1], ["M9", 280.333, 111.1], ["M9", 280.333, 116.1], ["M9", 276.333, 101.1], ["M9", 276.333, 106.1], ["M9", 276.333, 111.1], ["M9", 276.333, 116.1], ["M9", 288.333, 151.1], ["M9", 288.333, 156.1], ["M9", 288.333, 161.1], ["M9", 288.333, 166.1], ["M9", 284.333, 151.1], ["M9", 284.333, 156.1], ["M9", 284.333, 161.1], ["M9", 284.333, 166.1], ["M9", 280.333, 151.1], ["M9", 280.333, 156.1], ["M9", 280.333, 161.1], ["M9", 280.333, 166.1], ["M9", 276.333, 151.1], ["M9", 276.333, 156.1], ["M9", 276.333, 161.1], ["M9", 276.333, 166.1], ["M9", 288.333, 201.1], ["M9", 288.333, 206.1], ["M9", 288.333, 211.1], ["M9", 288.333, 216.1], ["M9", 284.333, 201.1], ["M9", 284.333, 206.1], ["M9", 284.333, 211.1], ["M9", 284.333, 216.1], ["M9", 280.333, 201.1], ["M9", 280.333, 206.1], ["M9", 280.333, 211.1], ["M9", 280.333, 216.1], ["M9", 276.333, 201.1], ["M9", 276.333, 206.1], ["M9", 276.333, 211.1], ["M9", 276.333, 216.1], ["M9", 388.333, 4.25], ["M9", 388.333, 9.25], ["M9", 388.333, 14.25], ["M9", 384.333, 4.25], ["M9", 384.333, 9.25], ["M9", 384.333, 14.25], ["M9", 380.333, 4.25], ["M9", 380.333, 9.25], ["M9", 380.333, 14.25], ["M9", 376.333, 4.25], ["M9", 376.333, 9.25], ["M9", 376.333, 14.25], ["M9", 388.333, 51.1], ["M9", 388.333, 56.1], ["M9", 388.333, 61.1], ["M9", 388.333, 66.1], ["M9", 384.333, 51.1], ["M9", 384.333, 56.1], ["M9", 384.333, 61.1], ["M9", 384.333, 66.1], ["M9", 380.333, 51.1], ["M9", 380.333, 56.1], ["M9", 380.333, 61.1], ["M9", 380.333, 66.1], ["M9", 376.333, 51.1], ["M9", 376.333, 56.1], ["M9", 376.333, 61.1], ["M9", 376.333, 66.1], ["M9", 388.333, 101.1], ["M9", 388.333, 106.1], ["M9", 388.333, 111.1], ["M9", 388.333, 116.1], ["M9", 384.333, 101.1], ["M9", 384.333, 106.1], ["M9", 384.333, 111.1], ["M9", 384.333, 116.1], ["M9", 380.333, 101.1], ["M9", 380.333, 106.1], ["M9", 380.333, 111.1], ["M9", 380.333, 116.1], ["M9", 376.333, 101.1], ["M9", 376.333, 106.1], ["M9", 376.333, 111.1], ["M9", 376.333, 116.1], ["M9", 388.333, 151.1], ["M9", 388.333, 156.1], ["M9", 388.333, 161.1], ["M9", 388.333, 166.1], ["M9", 384.333, 151.1], ["M9", 384.333, 156.1], ["M9", 384.333, 161.1], ["M9", 384.333, 166.1], ["M9", 380.333, 151.1], ["M9", 380.333, 156.1], ["M9", 380.333, 161.1], ["M9", 380.333, 166.1], ["M9", 376.333, 151.1], ["M9", 376.333, 156.1], ["M9", 376.333, 161.1], ["M9", 376.333, 166.1], ["M9", 388.333, 201.1], ["M9", 388.333, 206.1], ["M9", 388.333, 211.1], ["M9", 388.333, 216.1], ["M9", 384.333, 201.1], ["M9", 384.333, 206.1], ["M9", 384.333, 211.1], ["M9", 384.333, 216.1], ["M9", 380.333, 201.1], ["M9", 380.333, 206.1], ["M9", 380.333, 211.1], ["M9", 380.333, 216.1], ["M9", 376.333, 201.1], ["M9", 376.333, 206.1], ["M9", 376.333, 211.1], ["M9", 376.333, 216.1]]

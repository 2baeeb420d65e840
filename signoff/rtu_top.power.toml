# Feed points where each bump's pad covers M9 straps of its net, from the grid that the flow built.
# Written by make top-power-sources.
[power]
sources.VDD = [["M9", 38.225, 9.45], ["M9", 38.225, 14.45], ["M9", 34.225, 9.45], ["M9", 34.225, 14.45], ["M9", 30.225, 9.45], ["M9", 30.225, 14.45], ["M9", 26.225, 9.45], ["M9", 26.225, 14.45], ["M9", 38.225, 51.1], ["M9", 38.225, 56.1], ["M9", 38.225, 61.1], ["M9", 38.225, 66.1], ["M9", 34.225, 51.1], ["M9", 34.225, 56.1], ["M9", 34.225, 61.1], ["M9", 34.225, 66.1], ["M9", 30.225, 51.1], ["M9", 30.225, 56.1], ["M9", 30.225, 61.1], ["M9", 30.225, 66.1], ["M9", 26.225, 51.1], ["M9", 26.225, 56.1], ["M9", 26.225, 61.1], ["M9", 26.225, 66.1], ["M9", 38.225, 101.1], ["M9", 38.225, 106.1], ["M9", 38.225, 111.1], ["M9", 38.225, 116.1], ["M9", 34.225, 101.1], ["M9", 34.225, 106.1], ["M9", 34.225, 111.1], ["M9", 34.225, 116.1], ["M9", 30.225, 101.1], ["M9", 30.225, 106.1], ["M9", 30.225, 111.1], ["M9", 30.225, 116.1], ["M9", 26.225, 101.1], ["M9", 26.225, 106.1], ["M9", 26.225, 111.1], ["M9", 26.225, 116.1], ["M9", 38.225, 151.1], ["M9", 38.225, 156.1], ["M9", 38.225, 161.1], ["M9", 38.225, 166.1], ["M9", 34.225, 151.1], ["M9", 34.225, 156.1], ["M9", 34.225, 161.1], ["M9", 34.225, 166.1], ["M9", 30.225, 151.1], ["M9", 30.225, 156.1], ["M9", 30.225, 161.1], ["M9", 30.225, 166.1], ["M9", 26.225, 151.1], ["M9", 26.225, 156.1], ["M9", 26.225, 161.1], ["M9", 26.225, 166.1], ["M9", 38.225, 201.1], ["M9", 38.225, 206.1], ["M9", 38.225, 211.1], ["M9", 38.225, 216.1], ["M9", 34.225, 201.1], ["M9", 34.225, 206.1], ["M9", 34.225, 211.1], ["M9", 34.225, 216.1], ["M9", 30.225, 201.1], ["M9", 30.225, 206.1], ["M9", 30.225, 211.1], ["M9", 30.225, 216.1], ["M9", 26.225, 201.1], ["M9", 26.225, 206.1], ["M9", 26.225, 211.1], ["M9", 26.225, 216.1], ["M9", 38.225, 251.1], ["M9", 38.225, 256.1], ["M9", 38.225, 261.1], ["M9", 38.225, 266.1], ["M9", 34.225, 251.1], ["M9", 34.225, 256.1], ["M9", 34.225, 261.1], ["M9", 34.225, 266.1], ["M9", 30.225, 251.1], ["M9", 30.225, 256.1], ["M9", 30.225, 261.1], ["M9", 30.225, 266.1], ["M9", 26.225, 251.1], ["M9", 26.225, 256.1], ["M9", 26.225, 261.1], ["M9", 26.225, 266.1], ["M9", 38.225, 301.1], ["M9", 38.225, 306.1], ["M9", 38.225, 311.1], ["M9", 38.225, 316.1], ["M9", 34.225, 301.1], ["M9", 34.225, 306.1], ["M9", 34.225, 311.1], ["M9", 34.225, 316.1], ["M9", 30.225, 301.1], ["M9", 30.225, 306.1], ["M9", 30.225, 311.1], ["M9", 30.225, 316.1], ["M9", 26.225, 301.1], ["M9", 26.225, 306.1], ["M9", 26.225, 311.1], ["M9", 26.225, 316.1], ["M9", 38.225, 352.95], ["M9", 38.225, 357.95], ["M9", 38.225, 362.95], ["M9", 34.225, 352.95], ["M9", 34.225, 357.95], ["M9", 34.225, 362.95], ["M9", 30.225, 352.95], ["M9", 30.225, 357.95], ["M9", 30.225, 362.95], ["M9", 26.225, 352.95], ["M9", 26.225, 357.95], ["M9", 26.225, 362.95], ["M9", 138.225, 9.45], ["M9", 138.225, 14.45], ["M9", 134.225, 9.45], ["M9", 134.225, 14.45], ["M9", 130.225, 9.45], ["M9", 130.225, 14.45], ["M9", 126.225, 9.45], ["M9", 126.225, 14.45], ["M9", 138.225, 51.1], ["M9", 138.225, 56.1], ["M9", 138.225, 61.1], ["M9", 138.225, 66.1], ["M9", 134.225, 51.1], ["M9", 134.225, 56.1], ["M9", 134.225, 61.1], ["M9", 134.225, 66.1], ["M9", 130.225, 51.1], ["M9", 130.225, 56.1], ["M9", 130.225, 61.1], ["M9", 130.225, 66.1], ["M9", 126.225, 51.1], ["M9", 126.225, 56.1], ["M9", 126.225, 61.1], ["M9", 126.225, 66.1], ["M9", 138.225, 101.1], ["M9", 138.225, 106.1], ["M9", 138.225, 111.1], ["M9", 138.225, 116.1], ["M9", 134.225, 101.1], ["M9", 134.225, 106.1], ["M9", 134.225, 111.1], ["M9", 134.225, 116.1], ["M9", 130.225, 101.1], ["M9", 130.225, 106.1], ["M9", 130.225, 111.1], ["M9", 130.225, 116.1], ["M9", 126.225, 101.1], ["M9", 126.225, 106.1], ["M9", 126.225, 111.1], ["M9", 126.225, 116.1], ["M9", 138.225, 151.1], ["M9", 138.225, 156.1], ["M9", 138.225, 161.1], ["M9", 138.225, 166.1], ["M9", 134.225, 151.1], ["M9", 134.225, 156.1], ["M9", 134.225, 161.1], ["M9", 134.225, 166.1], ["M9", 130.225, 151.1], ["M9", 130.225, 156.1], ["M9", 130.225, 161.1], ["M9", 130.225, 166.1], ["M9", 126.225, 151.1], ["M9", 126.225, 156.1], ["M9", 126.225, 161.1], ["M9", 126.225, 166.1], ["M9", 138.225, 201.1], ["M9", 138.225, 206.1], ["M9", 138.225, 211.1], ["M9", 138.225, 216.1], ["M9", 134.225, 201.1], ["M9", 134.225, 206.1], ["M9", 134.225, 211.1], ["M9", 134.225, 216.1], ["M9", 130.225, 201.1], ["M9", 130.225, 206.1], ["M9", 130.225, 211.1], ["M9", 130.225, 216.1], ["M9", 126.225, 201.1], ["M9", 126.225, 206.1], ["M9", 126.225, 211.1], ["M9", 126.225, 216.1], ["M9", 138.225, 251.1], ["M9", 138.225, 256.1], ["M9", 138.225, 261.1], ["M9", 138.225, 266.1], ["M9", 134.225, 251.1], ["M9", 134.225, 256.1], ["M9", 134.225, 261.1], ["M9", 134.225, 266.1], ["M9", 130.225, 251.1], ["M9", 130.225, 256.1], ["M9", 130.225, 261.1], ["M9", 130.225, 266.1], ["M9", 126.225, 251.1], ["M9", 126.225, 256.1], ["M9", 126.225, 261.1], ["M9", 126.225, 266.1], ["M9", 138.225, 301.1], ["M9", 138.225, 306.1], ["M9", 138.225, 311.1], ["M9", 138.225, 316.1], ["M9", 134.225, 301.1], ["M9", 134.225, 306.1], ["M9", 134.225, 311.1], ["M9", 134.225, 316.1], ["M9", 130.225, 301.1], ["M9", 130.225, 306.1], ["M9", 130.225, 311.1], ["M9", 130.225, 316.1], ["M9", 126.225, 301.1], ["M9", 126.225, 306.1], ["M9", 126.225, 311.1], ["M9", 126.225, 316.1], ["M9", 138.225, 352.95], ["M9", 138.225, 357.95], ["M9", 138.225, 362.95], ["M9", 134.225, 352.95], ["M9", 134.225, 357.95], ["M9", 134.225, 362.95], ["M9", 130.225, 352.95], ["M9", 130.225, 357.95], ["M9", 130.225, 362.95], ["M9", 126.225, 352.95], ["M9", 126.225, 357.95], ["M9", 126.225, 362.95], ["M9", 238.225, 9.45], ["M9", 238.225, 14.45], ["M9", 234.225, 9.45], ["M9", 234.225, 14.45], ["M9", 230.225, 9.45], ["M9", 230.225, 14.45], ["M9", 226.225, 9.45], ["M9", 226.225, 14.45], ["M9", 238.225, 51.1], ["M9", 238.225, 56.1], ["M9", 238.225, 61.1], ["M9", 238.225, 66.1], ["M9", 234.225, 51.1], ["M9", 234.225, 56.1], ["M9", 234.225, 61.1], ["M9", 234.225, 66.1], ["M9", 230.225, 51.1], ["M9", 230.225, 56.1], ["M9", 230.225, 61.1], ["M9", 230.225, 66.1], ["M9", 226.225, 51.1], ["M9", 226.225, 56.1], ["M9", 226.225, 61.1], ["M9", 226.225, 66.1], ["M9", 238.225, 101.1], ["M9", 238.225, 106.1], ["M9", 238.225, 111.1], ["M9", 238.225, 116.1], ["M9", 234.225, 101.1], ["M9", 234.225, 106.1], ["M9", 234.225, 111.1], ["M9", 234.225, 116.1], ["M9", 230.225, 101.1], ["M9", 230.225, 106.1], ["M9", 230.225, 111.1], ["M9", 230.225, 116.1], ["M9", 226.225, 101.1], ["M9", 226.225, 106.1], ["M9", 226.225, 111.1], ["M9", 226.225, 116.1], ["M9", 238.225, 151.1], ["M9", 238.225, 156.1], ["M9", 238.225, 161.1], ["M9", 238.225, 166.1], ["M9", 234.225, 151.1], ["M9", 234.225, 156.1], ["M9", 234.225, 161.1], ["M9", 234.225, 166.1], ["M9", 230.225, 151.1], ["M9", 230.225, 156.1], ["M9", 230.225, 161.1], ["M9", 230.225, 166.1], ["M9", 226.225, 151.1], ["M9", 226.225, 156.1], ["M9", 226.225, 161.1], ["M9", 226.225, 166.1], ["M9", 238.225, 201.1], ["M9", 238.225, 206.1], ["M9", 238.225, 211.1], ["M9", 238.225, 216.1], ["M9", 234.225, 201.1], ["M9", 234.225, 206.1], ["M9", 234.225, 211.1], ["M9", 234.225, 216.1], ["M9", 230.225, 201.1], ["M9", 230.225, 206.1], ["M9", 230.225, 211.1], ["M9", 230.225, 216.1], ["M9", 226.225, 201.1], ["M9", 226.225, 206.1], ["M9", 226.225, 211.1], ["M9", 226.225, 216.1], ["M9", 238.225, 251.1], ["M9", 238.225, 256.1], ["M9", 238.225, 261.1], ["M9", 238.225, 266.1], ["M9", 234.225, 251.1], ["M9", 234.225, 256.1], ["M9", 234.225, 261.1], ["M9", 234.225, 266.1], ["M9", 230.225, 251.1], ["M9", 230.225, 256.1], ["M9", 230.225, 261.1], ["M9", 230.225, 266.1], ["M9", 226.225, 251.1], ["M9", 226.225, 256.1], ["M9", 226.225, 261.1], ["M9", 226.225, 266.1], ["M9", 238.225, 301.1], ["M9", 238.225, 306.1], ["M9", 238.225, 311.1], ["M9", 238.225, 316.1], ["M9", 234.225, 301.1], ["M9", 234.225, 306.1], ["M9", 234.225, 311.1], ["M9", 234.225, 316.1], ["M9", 230.225, 301.1], ["M9", 230.225, 306.1], ["M9", 230.225, 311.1], ["M9", 230.225, 316.1], ["M9", 226.225, 301.1], ["M9", 226.225, 306.1], ["M9", 226.225, 311.1], ["M9", 226.225, 316.1], ["M9", 238.225, 352.95], ["M9", 238.225, 357.95], ["M9", 238.225, 362.95], ["M9", 234.225, 352.95], ["M9", 234.225, 357.95], ["M9", 234.225, 362.95], ["M9", 230.225, 352.95], ["M9", 230.225, 357.95], ["M9", 230.225, 362.95], ["M9", 226.225, 352.95], ["M9", 226.225, 357.95], ["M9", 226.225, 362.95], ["M9", 338.225, 9.45], ["M9", 338.225, 14.45], ["M9", 334.225, 9.45], ["M9", 334.225, 14.45], ["M9", 330.225, 9.45], ["M9", 330.225, 14.45], ["M9", 326.225, 9.45], ["M9", 326.225, 14.45], ["M9", 338.225, 51.1], ["M9", 338.225, 56.1], ["M9", 338.225, 61.1], ["M9", 338.225, 66.1], ["M9", 334.225, 51.1], ["M9", 334.225, 56.1], ["M9", 334.225, 61.1], ["M9", 334.225, 66.1], ["M9", 330.225, 51.1], ["M9", 330.225, 56.1], ["M9", 330.225, 61.1], ["M9", 330.225, 66.1], ["M9", 326.225, 51.1], ["M9", 326.225, 56.1], ["M9", 326.225, 61.1], ["M9", 326.225, 66.1], ["M9", 338.225, 101.1], ["M9", 338.225, 106.1], ["M9", 338.225, 111.1], ["M9", 338.225, 116.1], ["M9", 334.225, 101.1], ["M9", 334.225, 106.1], ["M9", 334.225, 111.1], ["M9", 334.225, 116.1], ["M9", 330.225, 101.1], ["M9", 330.225, 106.1], ["M9", 330.225, 111.1], ["M9", 330.225, 116.1], ["M9", 326.225, 101.1], ["M9", 326.225, 106.1], ["M9", 326.225, 111.1], ["M9", 326.225, 116.1], ["M9", 338.225, 151.1], ["M9", 338.225, 156.1], ["M9", 338.225, 161.1], ["M9", 338.225, 166.1], ["M9", 334.225, 151.1], ["M9", 334.225, 156.1], ["M9", 334.225, 161.1], ["M9", 334.225, 166.1], ["M9", 330.225, 151.1], ["M9", 330.225, 156.1], ["M9", 330.225, 161.1], ["M9", 330.225, 166.1], ["M9", 326.225, 151.1], ["M9", 326.225, 156.1], ["M9", 326.225, 161.1], ["M9", 326.225, 166.1], ["M9", 338.225, 202.35], ["M9", 338.225, 207.35], ["M9", 338.225, 212.35], ["M9", 334.225, 202.35], ["M9", 334.225, 207.35], ["M9", 334.225, 212.35], ["M9", 330.225, 202.35], ["M9", 330.225, 207.35], ["M9", 330.225, 212.35], ["M9", 326.225, 202.35], ["M9", 326.225, 207.35], ["M9", 326.225, 212.35]]
sources.VSS = [["M9", 88.225, 4.25], ["M9", 88.225, 9.25], ["M9", 88.225, 14.25], ["M9", 84.225, 4.25], ["M9", 84.225, 9.25], ["M9", 84.225, 14.25], ["M9", 80.225, 4.25], ["M9", 80.225, 9.25], ["M9", 80.225, 14.25], ["M9", 76.225, 4.25], ["M9", 76.225, 9.25], ["M9", 76.225, 14.25], ["M9", 88.225, 51.1], ["M9", 88.225, 56.1], ["M9", 88.225, 61.1], ["M9", 88.225, 66.1], ["M9", 84.225, 51.1], ["M9", 84.225, 56.1], ["M9", 84.225, 61.1], ["M9", 84.225, 66.1], ["M9", 80.225, 51.1], ["M9", 80.225, 56.1], ["M9", 80.225, 61.1], ["M9", 80.225, 66.1], ["M9", 76.225, 51.1], ["M9", 76.225, 56.1], ["M9", 76.225, 61.1], ["M9", 76.225, 66.1], ["M9", 88.225, 101.1], ["M9", 88.225, 106.1], ["M9", 88.225, 111.1], ["M9", 88.225, 116.1], ["M9", 84.225, 101.1], ["M9", 84.225, 106.1], ["M9", 84.225, 111.1], ["M9", 84.225, 116.1], ["M9", 80.225, 101.1], ["M9", 80.225, 106.1], ["M9", 80.225, 111.1], ["M9", 80.225, 116.1], ["M9", 76.225, 101.1], ["M9", 76.225, 106.1], ["M9", 76.225, 111.1], ["M9", 76.225, 116.1], ["M9", 88.225, 151.1], ["M9", 88.225, 156.1], ["M9", 88.225, 161.1], ["M9", 88.225, 166.1], ["M9", 84.225, 151.1], ["M9", 84.225, 156.1], ["M9", 84.225, 161.1], ["M9", 84.225, 166.1], ["M9", 80.225, 151.1], ["M9", 80.225, 156.1], ["M9", 80.225, 161.1], ["M9", 80.225, 166.1], ["M9", 76.225, 151.1], ["M9", 76.225, 156.1], ["M9", 76.225, 161.1], ["M9", 76.225, 166.1], ["M9", 88.225, 201.1], ["M9", 88.225, 206.1], ["M9", 88.225, 211.1], ["M9", 88.225, 216.1], ["M9", 84.225, 201.1], ["M9", 84.225, 206.1], ["M9", 84.225, 211.1], ["M9", 84.225, 216.1], ["M9", 80.225, 201.1], ["M9", 80.225, 206.1], ["M9", 80.225, 211.1], ["M9", 80.225, 216.1], ["M9", 76.225, 201.1], ["M9", 76.225, 206.1], ["M9", 76.225, 211.1], ["M9", 76.225, 216.1], ["M9", 88.225, 251.1], ["M9", 88.225, 256.1], ["M9", 88.225, 261.1], ["M9", 88.225, 266.1], ["M9", 84.225, 251.1], ["M9", 84.225, 256.1], ["M9", 84.225, 261.1], ["M9", 84.225, 266.1], ["M9", 80.225, 251.1], ["M9", 80.225, 256.1], ["M9", 80.225, 261.1], ["M9", 80.225, 266.1], ["M9", 76.225, 251.1], ["M9", 76.225, 256.1], ["M9", 76.225, 261.1], ["M9", 76.225, 266.1], ["M9", 88.225, 301.1], ["M9", 88.225, 306.1], ["M9", 88.225, 311.1], ["M9", 88.225, 316.1], ["M9", 84.225, 301.1], ["M9", 84.225, 306.1], ["M9", 84.225, 311.1], ["M9", 84.225, 316.1], ["M9", 80.225, 301.1], ["M9", 80.225, 306.1], ["M9", 80.225, 311.1], ["M9", 80.225, 316.1], ["M9", 76.225, 301.1], ["M9", 76.225, 306.1], ["M9", 76.225, 311.1], ["M9", 76.225, 316.1], ["M9", 88.225, 352.75], ["M9", 88.225, 357.75], ["M9", 84.225, 352.75], ["M9", 84.225, 357.75], ["M9", 80.225, 352.75], ["M9", 80.225, 357.75], ["M9", 76.225, 352.75], ["M9", 76.225, 357.75], ["M9", 188.225, 4.25], ["M9", 188.225, 9.25], ["M9", 188.225, 14.25], ["M9", 184.225, 4.25], ["M9", 184.225, 9.25], ["M9", 184.225, 14.25], ["M9", 180.225, 4.25], ["M9", 180.225, 9.25], ["M9", 180.225, 14.25], ["M9", 176.225, 4.25], ["M9", 176.225, 9.25], ["M9", 176.225, 14.25], ["M9", 188.225, 51.1], ["M9", 188.225, 56.1], ["M9", 188.225, 61.1], ["M9", 188.225, 66.1], ["M9", 184.225, 51.1], ["M9", 184.225, 56.1], ["M9", 184.225, 61.1], ["M9", 184.225, 66.1], ["M9", 180.225, 51.1], ["M9", 180.225, 56.1], ["M9", 180.225, 61.1], ["M9", 180.225, 66.1], ["M9", 176.225, 51.1], ["M9", 176.225, 56.1], ["M9", 176.225, 61.1], ["M9", 176.225, 66.1], ["M9", 188.225, 101.1], ["M9", 188.225, 106.1], ["M9", 188.225, 111.1], ["M9", 188.225, 116.1], ["M9", 184.225, 101.1], ["M9", 184.225, 106.1], ["M9", 184.225, 111.1], ["M9", 184.225, 116.1], ["M9", 180.225, 101.1], ["M9", 180.225, 106.1], ["M9", 180.225, 111.1], ["M9", 180.225, 116.1], ["M9", 176.225, 101.1], ["M9", 176.225, 106.1], ["M9", 176.225, 111.1], ["M9", 176.225, 116.1], ["M9", 188.225, 151.1], ["M9", 188.225, 156.1], ["M9", 188.225, 161.1], ["M9", 188.225, 166.1], ["M9", 184.225, 151.1], ["M9", 184.225, 156.1], ["M9", 184.225, 161.1], ["M9", 184.225, 166.1], ["M9", 180.225, 151.1], ["M9", 180.225, 156.1], ["M9", 180.225, 161.1], ["M9", 180.225, 166.1], ["M9", 176.225, 151.1], ["M9", 176.225, 156.1], ["M9", 176.225, 161.1], ["M9", 176.225, 166.1], ["M9", 188.225, 201.1], ["M9", 188.225, 206.1], ["M9", 188.225, 211.1], ["M9", 188.225, 216.1], ["M9", 184.225, 201.1], ["M9", 184.225, 206.1], ["M9", 184.225, 211.1], ["M9", 184.225, 216.1], ["M9", 180.225, 201.1], ["M9", 180.225, 206.1], ["M9", 180.225, 211.1], ["M9", 180.225, 216.1], ["M9", 176.225, 201.1], ["M9", 176.225, 206.1], ["M9", 176.225, 211.1], ["M9", 176.225, 216.1], ["M9", 188.225, 251.1], ["M9", 188.225, 256.1], ["M9", 188.225, 261.1], ["M9", 188.225, 266.1], ["M9", 184.225, 251.1], ["M9", 184.225, 256.1], ["M9", 184.225, 261.1], ["M9", 184.225, 266.1], ["M9", 180.225, 251.1], ["M9", 180.225, 256.1], ["M9", 180.225, 261.1], ["M9", 180.225, 266.1], ["M9", 176.225, 251.1], ["M9", 176.225, 256.1], ["M9", 176.225, 261.1], ["M9", 176.225, 266.1], ["M9", 188.225, 301.1], ["M9", 188.225, 306.1], ["M9", 188.225, 311.1], ["M9", 188.225, 316.1], ["M9", 184.225, 301.1], ["M9", 184.225, 306.1], ["M9", 184.225, 311.1], ["M9", 184.225, 316.1], ["M9", 180.225, 301.1], ["M9", 180.225, 306.1], ["M9", 180.225, 311.1], ["M9", 180.225, 316.1], ["M9", 176.225, 301.1], ["M9", 176.225, 306.1], ["M9", 176.225, 311.1], ["M9", 176.225, 316.1], ["M9", 188.225, 352.75], ["M9", 188.225, 357.75], ["M9", 184.225, 352.75], ["M9", 184.225, 357.75], ["M9", 180.225, 352.75], ["M9", 180.225, 357.75], ["M9", 176.225, 352.75], ["M9", 176.225, 357.75], ["M9", 288.225, 4.25], ["M9", 288.225, 9.25], ["M9", 288.225, 14.25], ["M9", 284.225, 4.25], ["M9", 284.225, 9.25], ["M9", 284.225, 14.25], ["M9", 280.225, 4.25], ["M9", 280.225, 9.25], ["M9", 280.225, 14.25], ["M9", 276.225, 4.25], ["M9", 276.225, 9.25], ["M9", 276.225, 14.25], ["M9", 288.225, 51.1], ["M9", 288.225, 56.1], ["M9", 288.225, 61.1], ["M9", 288.225, 66.1], ["M9", 284.225, 51.1], ["M9", 284.225, 56.1], ["M9", 284.225, 61.1], ["M9", 284.225, 66.1], ["M9", 280.225, 51.1], ["M9", 280.225, 56.1], ["M9", 280.225, 61.1], ["M9", 280.225, 66.1], ["M9", 276.225, 51.1], ["M9", 276.225, 56.1], ["M9", 276.225, 61.1], ["M9", 276.225, 66.1], ["M9", 288.225, 101.1], ["M9", 288.225, 106.1], ["M9", 288.225, 111.1], ["M9", 288.225, 116.1], ["M9", 284.225, 101.1], ["M9", 284.225, 106.1], ["M9", 284.225, 111.1], ["M9", 284.225, 116.1], ["M9", 280.225, 101.1], ["M9", 280.225, 106.1], ["M9", 280.225, 111.1], ["M9", 280.225, 116.1], ["M9", 276.225, 101.1], ["M9", 276.225, 106.1], ["M9", 276.225, 111.1], ["M9", 276.225, 116.1], ["M9", 288.225, 151.1], ["M9", 288.225, 156.1], ["M9", 288.225, 161.1], ["M9", 288.225, 166.1], ["M9", 284.225, 151.1], ["M9", 284.225, 156.1], ["M9", 284.225, 161.1], ["M9", 284.225, 166.1], ["M9", 280.225, 151.1], ["M9", 280.225, 156.1], ["M9", 280.225, 161.1], ["M9", 280.225, 166.1], ["M9", 276.225, 151.1], ["M9", 276.225, 156.1], ["M9", 276.225, 161.1], ["M9", 276.225, 166.1], ["M9", 288.225, 201.1], ["M9", 288.225, 206.1], ["M9", 288.225, 211.1], ["M9", 288.225, 216.1], ["M9", 284.225, 201.1], ["M9", 284.225, 206.1], ["M9", 284.225, 211.1], ["M9", 284.225, 216.1], ["M9", 280.225, 201.1], ["M9", 280.225, 206.1], ["M9", 280.225, 211.1], ["M9", 280.225, 216.1], ["M9", 276.225, 201.1], ["M9", 276.225, 206.1], ["M9", 276.225, 211.1], ["M9", 276.225, 216.1], ["M9", 388.225, 4.25], ["M9", 388.225, 9.25], ["M9", 388.225, 14.25], ["M9", 384.225, 4.25], ["M9", 384.225, 9.25], ["M9", 384.225, 14.25], ["M9", 380.225, 4.25], ["M9", 380.225, 9.25], ["M9", 380.225, 14.25], ["M9", 376.225, 4.25], ["M9", 376.225, 9.25], ["M9", 376.225, 14.25], ["M9", 388.225, 51.1], ["M9", 388.225, 56.1], ["M9", 388.225, 61.1], ["M9", 388.225, 66.1], ["M9", 384.225, 51.1], ["M9", 384.225, 56.1], ["M9", 384.225, 61.1], ["M9", 384.225, 66.1], ["M9", 380.225, 51.1], ["M9", 380.225, 56.1], ["M9", 380.225, 61.1], ["M9", 380.225, 66.1], ["M9", 376.225, 51.1], ["M9", 376.225, 56.1], ["M9", 376.225, 61.1], ["M9", 376.225, 66.1], ["M9", 388.225, 101.1], ["M9", 388.225, 106.1], ["M9", 388.225, 111.1], ["M9", 388.225, 116.1], ["M9", 384.225, 101.1], ["M9", 384.225, 106.1], ["M9", 384.225, 111.1], ["M9", 384.225, 116.1], ["M9", 380.225, 101.1], ["M9", 380.225, 106.1], ["M9", 380.225, 111.1], ["M9", 380.225, 116.1], ["M9", 376.225, 101.1], ["M9", 376.225, 106.1], ["M9", 376.225, 111.1], ["M9", 376.225, 116.1], ["M9", 388.225, 151.1], ["M9", 388.225, 156.1], ["M9", 388.225, 161.1], ["M9", 388.225, 166.1], ["M9", 384.225, 151.1], ["M9", 384.225, 156.1], ["M9", 384.225, 161.1], ["M9", 384.225, 166.1], ["M9", 380.225, 151.1], ["M9", 380.225, 156.1], ["M9", 380.225, 161.1], ["M9", 380.225, 166.1], ["M9", 376.225, 151.1], ["M9", 376.225, 156.1], ["M9", 376.225, 161.1], ["M9", 376.225, 166.1], ["M9", 388.225, 201.1], ["M9", 388.225, 206.1], ["M9", 388.225, 211.1], ["M9", 388.225, 216.1], ["M9", 384.225, 201.1], ["M9", 384.225, 206.1], ["M9", 384.225, 211.1], ["M9", 384.225, 216.1], ["M9", 380.225, 201.1], ["M9", 380.225, 206.1], ["M9", 380.225, 211.1], ["M9", 380.225, 216.1], ["M9", 376.225, 201.1], ["M9", 376.225, 206.1], ["M9", 376.225, 211.1], ["M9", 376.225, 216.1]]

# Feed points where each bump's pad covers M9 straps of its net, from the grid that the flow built.
# Written by make top-power-sources.
[power]
sources.VDD = [["M9", 30.856, 7.49], ["M9", 30.856, 12.49], ["M9", 30.856, 17.49], ["M9", 26.856, 7.49], ["M9", 26.856, 12.49], ["M9", 26.856, 17.49], ["M9", 22.856, 7.49], ["M9", 22.856, 12.49], ["M9", 22.856, 17.49], ["M9", 18.856, 7.49], ["M9", 18.856, 12.49], ["M9", 18.856, 17.49], ["M9", 30.856, 52.18], ["M9", 30.856, 57.18], ["M9", 30.856, 62.18], ["M9", 30.856, 67.18], ["M9", 26.856, 52.18], ["M9", 26.856, 57.18], ["M9", 26.856, 62.18], ["M9", 26.856, 67.18], ["M9", 22.856, 52.18], ["M9", 22.856, 57.18], ["M9", 22.856, 62.18], ["M9", 22.856, 67.18], ["M9", 18.856, 52.18], ["M9", 18.856, 57.18], ["M9", 18.856, 62.18], ["M9", 18.856, 67.18], ["M9", 30.856, 102.18], ["M9", 30.856, 107.18], ["M9", 30.856, 112.18], ["M9", 30.856, 117.18], ["M9", 26.856, 102.18], ["M9", 26.856, 107.18], ["M9", 26.856, 112.18], ["M9", 26.856, 117.18], ["M9", 22.856, 102.18], ["M9", 22.856, 107.18], ["M9", 22.856, 112.18], ["M9", 22.856, 117.18], ["M9", 18.856, 102.18], ["M9", 18.856, 107.18], ["M9", 18.856, 112.18], ["M9", 18.856, 117.18], ["M9", 30.856, 152.18], ["M9", 30.856, 157.18], ["M9", 30.856, 162.18], ["M9", 30.856, 167.18], ["M9", 26.856, 152.18], ["M9", 26.856, 157.18], ["M9", 26.856, 162.18], ["M9", 26.856, 167.18], ["M9", 22.856, 152.18], ["M9", 22.856, 157.18], ["M9", 22.856, 162.18], ["M9", 22.856, 167.18], ["M9", 18.856, 152.18], ["M9", 18.856, 157.18], ["M9", 18.856, 162.18], ["M9", 18.856, 167.18], ["M9", 30.856, 202.18], ["M9", 30.856, 207.18], ["M9", 30.856, 212.18], ["M9", 30.856, 217.18], ["M9", 26.856, 202.18], ["M9", 26.856, 207.18], ["M9", 26.856, 212.18], ["M9", 26.856, 217.18], ["M9", 22.856, 202.18], ["M9", 22.856, 207.18], ["M9", 22.856, 212.18], ["M9", 22.856, 217.18], ["M9", 18.856, 202.18], ["M9", 18.856, 207.18], ["M9", 18.856, 212.18], ["M9", 18.856, 217.18], ["M9", 30.856, 252.18], ["M9", 30.856, 257.18], ["M9", 30.856, 262.18], ["M9", 30.856, 267.18], ["M9", 26.856, 252.18], ["M9", 26.856, 257.18], ["M9", 26.856, 262.18], ["M9", 26.856, 267.18], ["M9", 22.856, 252.18], ["M9", 22.856, 257.18], ["M9", 22.856, 262.18], ["M9", 22.856, 267.18], ["M9", 18.856, 252.18], ["M9", 18.856, 257.18], ["M9", 18.856, 262.18], ["M9", 18.856, 267.18], ["M9", 30.856, 302.18], ["M9", 30.856, 307.18], ["M9", 30.856, 312.18], ["M9", 30.856, 317.18], ["M9", 26.856, 302.18], ["M9", 26.856, 307.18], ["M9", 26.856, 312.18], ["M9", 26.856, 317.18], ["M9", 22.856, 302.18], ["M9", 22.856, 307.18], ["M9", 22.856, 312.18], ["M9", 22.856, 317.18], ["M9", 18.856, 302.18], ["M9", 18.856, 307.18], ["M9", 18.856, 312.18], ["M9", 18.856, 317.18], ["M9", 30.856, 353.49], ["M9", 30.856, 358.49], ["M9", 30.856, 363.49], ["M9", 26.856, 353.49], ["M9", 26.856, 358.49], ["M9", 26.856, 363.49], ["M9", 22.856, 353.49], ["M9", 22.856, 358.49], ["M9", 22.856, 363.49], ["M9", 18.856, 353.49], ["M9", 18.856, 358.49], ["M9", 18.856, 363.49], ["M9", 130.856, 7.49], ["M9", 130.856, 12.49], ["M9", 130.856, 17.49], ["M9", 126.856, 7.49], ["M9", 126.856, 12.49], ["M9", 126.856, 17.49], ["M9", 122.856, 7.49], ["M9", 122.856, 12.49], ["M9", 122.856, 17.49], ["M9", 118.856, 7.49], ["M9", 118.856, 12.49], ["M9", 118.856, 17.49], ["M9", 130.856, 52.18], ["M9", 130.856, 57.18], ["M9", 130.856, 62.18], ["M9", 130.856, 67.18], ["M9", 126.856, 52.18], ["M9", 126.856, 57.18], ["M9", 126.856, 62.18], ["M9", 126.856, 67.18], ["M9", 122.856, 52.18], ["M9", 122.856, 57.18], ["M9", 122.856, 62.18], ["M9", 122.856, 67.18], ["M9", 118.856, 52.18], ["M9", 118.856, 57.18], ["M9", 118.856, 62.18], ["M9", 118.856, 67.18], ["M9", 130.856, 102.18], ["M9", 130.856, 107.18], ["M9", 130.856, 112.18], ["M9", 130.856, 117.18], ["M9", 126.856, 102.18], ["M9", 126.856, 107.18], ["M9", 126.856, 112.18], ["M9", 126.856, 117.18], ["M9", 122.856, 102.18], ["M9", 122.856, 107.18], ["M9", 122.856, 112.18], ["M9", 122.856, 117.18], ["M9", 118.856, 102.18], ["M9", 118.856, 107.18], ["M9", 118.856, 112.18], ["M9", 118.856, 117.18], ["M9", 130.856, 152.18], ["M9", 130.856, 157.18], ["M9", 130.856, 162.18], ["M9", 130.856, 167.18], ["M9", 126.856, 152.18], ["M9", 126.856, 157.18], ["M9", 126.856, 162.18], ["M9", 126.856, 167.18], ["M9", 122.856, 152.18], ["M9", 122.856, 157.18], ["M9", 122.856, 162.18], ["M9", 122.856, 167.18], ["M9", 118.856, 152.18], ["M9", 118.856, 157.18], ["M9", 118.856, 162.18], ["M9", 118.856, 167.18], ["M9", 130.856, 202.18], ["M9", 130.856, 207.18], ["M9", 130.856, 212.18], ["M9", 130.856, 217.18], ["M9", 126.856, 202.18], ["M9", 126.856, 207.18], ["M9", 126.856, 212.18], ["M9", 126.856, 217.18], ["M9", 122.856, 202.18], ["M9", 122.856, 207.18], ["M9", 122.856, 212.18], ["M9", 122.856, 217.18], ["M9", 118.856, 202.18], ["M9", 118.856, 207.18], ["M9", 118.856, 212.18], ["M9", 118.856, 217.18], ["M9", 130.856, 252.18], ["M9", 130.856, 257.18], ["M9", 130.856, 262.18], ["M9", 130.856, 267.18], ["M9", 126.856, 252.18], ["M9", 126.856, 257.18], ["M9", 126.856, 262.18], ["M9", 126.856, 267.18], ["M9", 122.856, 252.18], ["M9", 122.856, 257.18], ["M9", 122.856, 262.18], ["M9", 122.856, 267.18], ["M9", 118.856, 252.18], ["M9", 118.856, 257.18], ["M9", 118.856, 262.18], ["M9", 118.856, 267.18], ["M9", 130.856, 302.18], ["M9", 130.856, 307.18], ["M9", 130.856, 312.18], ["M9", 130.856, 317.18], ["M9", 126.856, 302.18], ["M9", 126.856, 307.18], ["M9", 126.856, 312.18], ["M9", 126.856, 317.18], ["M9", 122.856, 302.18], ["M9", 122.856, 307.18], ["M9", 122.856, 312.18], ["M9", 122.856, 317.18], ["M9", 118.856, 302.18], ["M9", 118.856, 307.18], ["M9", 118.856, 312.18], ["M9", 118.856, 317.18], ["M9", 130.856, 353.49], ["M9", 130.856, 358.49], ["M9", 130.856, 363.49], ["M9", 126.856, 353.49], ["M9", 126.856, 358.49], ["M9", 126.856, 363.49], ["M9", 122.856, 353.49], ["M9", 122.856, 358.49], ["M9", 122.856, 363.49], ["M9", 118.856, 353.49], ["M9", 118.856, 358.49], ["M9", 118.856, 363.49], ["M9", 230.856, 7.49], ["M9", 230.856, 12.49], ["M9", 230.856, 17.49], ["M9", 226.856, 7.49], ["M9", 226.856, 12.49], ["M9", 226.856, 17.49], ["M9", 222.856, 7.49], ["M9", 222.856, 12.49], ["M9", 222.856, 17.49], ["M9", 218.856, 7.49], ["M9", 218.856, 12.49], ["M9", 218.856, 17.49], ["M9", 230.856, 52.18], ["M9", 230.856, 57.18], ["M9", 230.856, 62.18], ["M9", 230.856, 67.18], ["M9", 226.856, 52.18], ["M9", 226.856, 57.18], ["M9", 226.856, 62.18], ["M9", 226.856, 67.18], ["M9", 222.856, 52.18], ["M9", 222.856, 57.18], ["M9", 222.856, 62.18], ["M9", 222.856, 67.18], ["M9", 218.856, 52.18], ["M9", 218.856, 57.18], ["M9", 218.856, 62.18], ["M9", 218.856, 67.18], ["M9", 230.856, 102.18], ["M9", 230.856, 107.18], ["M9", 230.856, 112.18], ["M9", 230.856, 117.18], ["M9", 226.856, 102.18], ["M9", 226.856, 107.18], ["M9", 226.856, 112.18], ["M9", 226.856, 117.18], ["M9", 222.856, 102.18], ["M9", 222.856, 107.18], ["M9", 222.856, 112.18], ["M9", 222.856, 117.18], ["M9", 218.856, 102.18], ["M9", 218.856, 107.18], ["M9", 218.856, 112.18], ["M9", 218.856, 117.18], ["M9", 230.856, 152.18], ["M9", 230.856, 157.18], ["M9", 230.856, 162.18], ["M9", 230.856, 167.18], ["M9", 226.856, 152.18], ["M9", 226.856, 157.18], ["M9", 226.856, 162.18], ["M9", 226.856, 167.18], ["M9", 222.856, 152.18], ["M9", 222.856, 157.18], ["M9", 222.856, 162.18], ["M9", 222.856, 167.18], ["M9", 218.856, 152.18], ["M9", 218.856, 157.18], ["M9", 218.856, 162.18], ["M9", 218.856, 167.18], ["M9", 230.856, 202.18], ["M9", 230.856, 207.18], ["M9", 230.856, 212.18], ["M9", 230.856, 217.18], ["M9", 226.856, 202.18], ["M9", 226.856, 207.18], ["M9", 226.856, 212.18], ["M9", 226.856, 217.18], ["M9", 222.856, 202.18], ["M9", 222.856, 207.18], ["M9", 222.856, 212.18], ["M9", 222.856, 217.18], ["M9", 218.856, 202.18], ["M9", 218.856, 207.18], ["M9", 218.856, 212.18], ["M9", 218.856, 217.18], ["M9", 230.856, 252.18], ["M9", 230.856, 257.18], ["M9", 230.856, 262.18], ["M9", 230.856, 267.18], ["M9", 226.856, 252.18], ["M9", 226.856, 257.18], ["M9", 226.856, 262.18], ["M9", 226.856, 267.18], ["M9", 222.856, 252.18], ["M9", 222.856, 257.18], ["M9", 222.856, 262.18], ["M9", 222.856, 267.18], ["M9", 218.856, 252.18], ["M9", 218.856, 257.18], ["M9", 218.856, 262.18], ["M9", 218.856, 267.18], ["M9", 230.856, 302.18], ["M9", 230.856, 307.18], ["M9", 230.856, 312.18], ["M9", 230.856, 317.18], ["M9", 226.856, 302.18], ["M9", 226.856, 307.18], ["M9", 226.856, 312.18], ["M9", 226.856, 317.18], ["M9", 222.856, 302.18], ["M9", 222.856, 307.18], ["M9", 222.856, 312.18], ["M9", 222.856, 317.18], ["M9", 218.856, 302.18], ["M9", 218.856, 307.18], ["M9", 218.856, 312.18], ["M9", 218.856, 317.18], ["M9", 230.856, 353.49], ["M9", 230.856, 358.49], ["M9", 230.856, 363.49], ["M9", 226.856, 353.49], ["M9", 226.856, 358.49], ["M9", 226.856, 363.49], ["M9", 222.856, 353.49], ["M9", 222.856, 358.49], ["M9", 222.856, 363.49], ["M9", 218.856, 353.49], ["M9", 218.856, 358.49], ["M9", 218.856, 363.49], ["M9", 330.856, 7.49], ["M9", 330.856, 12.49], ["M9", 330.856, 17.49], ["M9", 326.856, 7.49], ["M9", 326.856, 12.49], ["M9", 326.856, 17.49], ["M9", 322.856, 7.49], ["M9", 322.856, 12.49], ["M9", 322.856, 17.49], ["M9", 318.856, 7.49], ["M9", 318.856, 12.49], ["M9", 318.856, 17.49], ["M9", 330.856, 52.18], ["M9", 330.856, 57.18], ["M9", 330.856, 62.18], ["M9", 330.856, 67.18], ["M9", 326.856, 52.18], ["M9", 326.856, 57.18], ["M9", 326.856, 62.18], ["M9", 326.856, 67.18], ["M9", 322.856, 52.18], ["M9", 322.856, 57.18], ["M9", 322.856, 62.18], ["M9", 322.856, 67.18], ["M9", 318.856, 52.18], ["M9", 318.856, 57.18], ["M9", 318.856, 62.18], ["M9", 318.856, 67.18], ["M9", 330.856, 102.18], ["M9", 330.856, 107.18], ["M9", 330.856, 112.18], ["M9", 330.856, 117.18], ["M9", 326.856, 102.18], ["M9", 326.856, 107.18], ["M9", 326.856, 112.18], ["M9", 326.856, 117.18], ["M9", 322.856, 102.18], ["M9", 322.856, 107.18], ["M9", 322.856, 112.18], ["M9", 322.856, 117.18], ["M9", 318.856, 102.18], ["M9", 318.856, 107.18], ["M9", 318.856, 112.18], ["M9", 318.856, 117.18], ["M9", 330.856, 152.18], ["M9", 330.856, 157.18], ["M9", 330.856, 162.18], ["M9", 330.856, 167.18], ["M9", 326.856, 152.18], ["M9", 326.856, 157.18], ["M9", 326.856, 162.18], ["M9", 326.856, 167.18], ["M9", 322.856, 152.18], ["M9", 322.856, 157.18], ["M9", 322.856, 162.18], ["M9", 322.856, 167.18], ["M9", 318.856, 152.18], ["M9", 318.856, 157.18], ["M9", 318.856, 162.18], ["M9", 318.856, 167.18], ["M9", 330.856, 202.89], ["M9", 330.856, 207.89], ["M9", 330.856, 212.89], ["M9", 326.856, 202.89], ["M9", 326.856, 207.89], ["M9", 326.856, 212.89], ["M9", 322.856, 202.89], ["M9", 322.856, 207.89], ["M9", 322.856, 212.89], ["M9", 318.856, 202.89], ["M9", 318.856, 207.89], ["M9", 318.856, 212.89], ["M9", 430.856, 7.49], ["M9", 430.856, 12.49], ["M9", 430.856, 17.49], ["M9", 426.856, 7.49], ["M9", 426.856, 12.49], ["M9", 426.856, 17.49], ["M9", 422.856, 7.49], ["M9", 422.856, 12.49], ["M9", 422.856, 17.49], ["M9", 418.856, 7.49], ["M9", 418.856, 12.49], ["M9", 418.856, 17.49], ["M9", 430.856, 52.18], ["M9", 430.856, 57.18], ["M9", 430.856, 62.18], ["M9", 430.856, 67.18], ["M9", 426.856, 52.18], ["M9", 426.856, 57.18], ["M9", 426.856, 62.18], ["M9", 426.856, 67.18], ["M9", 422.856, 52.18], ["M9", 422.856, 57.18], ["M9", 422.856, 62.18], ["M9", 422.856, 67.18], ["M9", 418.856, 52.18], ["M9", 418.856, 57.18], ["M9", 418.856, 62.18], ["M9", 418.856, 67.18], ["M9", 430.856, 102.18], ["M9", 430.856, 107.18], ["M9", 430.856, 112.18], ["M9", 430.856, 117.18], ["M9", 426.856, 102.18], ["M9", 426.856, 107.18], ["M9", 426.856, 112.18], ["M9", 426.856, 117.18], ["M9", 422.856, 102.18], ["M9", 422.856, 107.18], ["M9", 422.856, 112.18], ["M9", 422.856, 117.18], ["M9", 418.856, 102.18], ["M9", 418.856, 107.18], ["M9", 418.856, 112.18], ["M9", 418.856, 117.18], ["M9", 430.856, 152.18], ["M9", 430.856, 157.18], ["M9", 430.856, 162.18], ["M9", 430.856, 167.18], ["M9", 426.856, 152.18], ["M9", 426.856, 157.18], ["M9", 426.856, 162.18], ["M9", 426.856, 167.18], ["M9", 422.856, 152.18], ["M9", 422.856, 157.18], ["M9", 422.856, 162.18], ["M9", 422.856, 167.18], ["M9", 418.856, 152.18], ["M9", 418.856, 157.18], ["M9", 418.856, 162.18], ["M9", 418.856, 167.18], ["M9", 430.856, 202.89], ["M9", 430.856, 207.89], ["M9", 430.856, 212.89], ["M9", 426.856, 202.89], ["M9", 426.856, 207.89], ["M9", 426.856, 212.89], ["M9", 422.856, 202.89], ["M9", 422.856, 207.89], ["M9", 422.856, 212.89], ["M9", 418.856, 202.89], ["M9", 418.856, 207.89], ["M9", 418.856, 212.89]]
sources.VSS = [["M9", 80.856, 2.29], ["M9", 80.856, 7.29], ["M9", 80.856, 12.29], ["M9", 80.856, 17.29], ["M9", 76.856, 2.29], ["M9", 76.856, 7.29], ["M9", 76.856, 12.29], ["M9", 76.856, 17.29], ["M9", 72.856, 2.29], ["M9", 72.856, 7.29], ["M9", 72.856, 12.29], ["M9", 72.856, 17.29], ["M9", 68.856, 2.29], ["M9", 68.856, 7.29], ["M9", 68.856, 12.29], ["M9", 68.856, 17.29], ["M9", 80.856, 52.18], ["M9", 80.856, 57.18], ["M9", 80.856, 62.18], ["M9", 80.856, 67.18], ["M9", 76.856, 52.18], ["M9", 76.856, 57.18], ["M9", 76.856, 62.18], ["M9", 76.856, 67.18], ["M9", 72.856, 52.18], ["M9", 72.856, 57.18], ["M9", 72.856, 62.18], ["M9", 72.856, 67.18], ["M9", 68.856, 52.18], ["M9", 68.856, 57.18], ["M9", 68.856, 62.18], ["M9", 68.856, 67.18], ["M9", 80.856, 102.18], ["M9", 80.856, 107.18], ["M9", 80.856, 112.18], ["M9", 80.856, 117.18], ["M9", 76.856, 102.18], ["M9", 76.856, 107.18], ["M9", 76.856, 112.18], ["M9", 76.856, 117.18], ["M9", 72.856, 102.18], ["M9", 72.856, 107.18], ["M9", 72.856, 112.18], ["M9", 72.856, 117.18], ["M9", 68.856, 102.18], ["M9", 68.856, 107.18], ["M9", 68.856, 112.18], ["M9", 68.856, 117.18], ["M9", 80.856, 152.18], ["M9", 80.856, 157.18], ["M9", 80.856, 162.18], ["M9", 80.856, 167.18], ["M9", 76.856, 152.18], ["M9", 76.856, 157.18], ["M9", 76.856, 162.18], ["M9", 76.856, 167.18], ["M9", 72.856, 152.18], ["M9", 72.856, 157.18], ["M9", 72.856, 162.18], ["M9", 72.856, 167.18], ["M9", 68.856, 152.18], ["M9", 68.856, 157.18], ["M9", 68.856, 162.18], ["M9", 68.856, 167.18], ["M9", 80.856, 202.18], ["M9", 80.856, 207.18], ["M9", 80.856, 212.18], ["M9", 80.856, 217.18], ["M9", 76.856, 202.18], ["M9", 76.856, 207.18], ["M9", 76.856, 212.18], ["M9", 76.856, 217.18], ["M9", 72.856, 202.18], ["M9", 72.856, 207.18], ["M9", 72.856, 212.18], ["M9", 72.856, 217.18], ["M9", 68.856, 202.18], ["M9", 68.856, 207.18], ["M9", 68.856, 212.18], ["M9", 68.856, 217.18], ["M9", 80.856, 252.18], ["M9", 80.856, 257.18], ["M9", 80.856, 262.18], ["M9", 80.856, 267.18], ["M9", 76.856, 252.18], ["M9", 76.856, 257.18], ["M9", 76.856, 262.18], ["M9", 76.856, 267.18], ["M9", 72.856, 252.18], ["M9", 72.856, 257.18], ["M9", 72.856, 262.18], ["M9", 72.856, 267.18], ["M9", 68.856, 252.18], ["M9", 68.856, 257.18], ["M9", 68.856, 262.18], ["M9", 68.856, 267.18], ["M9", 80.856, 302.18], ["M9", 80.856, 307.18], ["M9", 80.856, 312.18], ["M9", 80.856, 317.18], ["M9", 76.856, 302.18], ["M9", 76.856, 307.18], ["M9", 76.856, 312.18], ["M9", 76.856, 317.18], ["M9", 72.856, 302.18], ["M9", 72.856, 307.18], ["M9", 72.856, 312.18], ["M9", 72.856, 317.18], ["M9", 68.856, 302.18], ["M9", 68.856, 307.18], ["M9", 68.856, 312.18], ["M9", 68.856, 317.18], ["M9", 80.856, 353.29], ["M9", 80.856, 358.29], ["M9", 76.856, 353.29], ["M9", 76.856, 358.29], ["M9", 72.856, 353.29], ["M9", 72.856, 358.29], ["M9", 68.856, 353.29], ["M9", 68.856, 358.29], ["M9", 180.856, 2.29], ["M9", 180.856, 7.29], ["M9", 180.856, 12.29], ["M9", 180.856, 17.29], ["M9", 176.856, 2.29], ["M9", 176.856, 7.29], ["M9", 176.856, 12.29], ["M9", 176.856, 17.29], ["M9", 172.856, 2.29], ["M9", 172.856, 7.29], ["M9", 172.856, 12.29], ["M9", 172.856, 17.29], ["M9", 168.856, 2.29], ["M9", 168.856, 7.29], ["M9", 168.856, 12.29], ["M9", 168.856, 17.29], ["M9", 180.856, 52.18], ["M9", 180.856, 57.18], ["M9", 180.856, 62.18], ["M9", 180.856, 67.18], ["M9", 176.856, 52.18], ["M9", 176.856, 57.18], ["M9", 176.856, 62.18], ["M9", 176.856, 67.18], ["M9", 172.856, 52.18], ["M9", 172.856, 57.18], ["M9", 172.856, 62.18], ["M9", 172.856, 67.18], ["M9", 168.856, 52.18], ["M9", 168.856, 57.18], ["M9", 168.856, 62.18], ["M9", 168.856, 67.18], ["M9", 180.856, 102.18], ["M9", 180.856, 107.18], ["M9", 180.856, 112.18], ["M9", 180.856, 117.18], ["M9", 176.856, 102.18], ["M9", 176.856, 107.18], ["M9", 176.856, 112.18], ["M9", 176.856, 117.18], ["M9", 172.856, 102.18], ["M9", 172.856, 107.18], ["M9", 172.856, 112.18], ["M9", 172.856, 117.18], ["M9", 168.856, 102.18], ["M9", 168.856, 107.18], ["M9", 168.856, 112.18], ["M9", 168.856, 117.18], ["M9", 180.856, 152.18], ["M9", 180.856, 157.18], ["M9", 180.856, 162.18], ["M9", 180.856, 167.18], ["M9", 176.856, 152.18], ["M9", 176.856, 157.18], ["M9", 176.856, 162.18], ["M9", 176.856, 167.18], ["M9", 172.856, 152.18], ["M9", 172.856, 157.18], ["M9", 172.856, 162.18], ["M9", 172.856, 167.18], ["M9", 168.856, 152.18], ["M9", 168.856, 157.18], ["M9", 168.856, 162.18], ["M9", 168.856, 167.18], ["M9", 180.856, 202.18], ["M9", 180.856, 207.18], ["M9", 180.856, 212.18], ["M9", 180.856, 217.18], ["M9", 176.856, 202.18], ["M9", 176.856, 207.18], ["M9", 176.856, 212.18], ["M9", 176.856, 217.18], ["M9", 172.856, 202.18], ["M9", 172.856, 207.18], ["M9", 172.856, 212.18], ["M9", 172.856, 217.18], ["M9", 168.856, 202.18], ["M9", 168.856, 207.18], ["M9", 168.856, 212.18], ["M9", 168.856, 217.18], ["M9", 180.856, 252.18], ["M9", 180.856, 257.18], ["M9", 180.856, 262.18], ["M9", 180.856, 267.18], ["M9", 176.856, 252.18], ["M9", 176.856, 257.18], ["M9", 176.856, 262.18], ["M9", 176.856, 267.18], ["M9", 172.856, 252.18], ["M9", 172.856, 257.18], ["M9", 172.856, 262.18], ["M9", 172.856, 267.18], ["M9", 168.856, 252.18], ["M9", 168.856, 257.18], ["M9", 168.856, 262.18], ["M9", 168.856, 267.18], ["M9", 180.856, 302.18], ["M9", 180.856, 307.18], ["M9", 180.856, 312.18], ["M9", 180.856, 317.18], ["M9", 176.856, 302.18], ["M9", 176.856, 307.18], ["M9", 176.856, 312.18], ["M9", 176.856, 317.18], ["M9", 172.856, 302.18], ["M9", 172.856, 307.18], ["M9", 172.856, 312.18], ["M9", 172.856, 317.18], ["M9", 168.856, 302.18], ["M9", 168.856, 307.18], ["M9", 168.856, 312.18], ["M9", 168.856, 317.18], ["M9", 180.856, 353.29], ["M9", 180.856, 358.29], ["M9", 176.856, 353.29], ["M9", 176.856, 358.29], ["M9", 172.856, 353.29], ["M9", 172.856, 358.29], ["M9", 168.856, 353.29], ["M9", 168.856, 358.29], ["M9", 280.856, 2.29], ["M9", 280.856, 7.29], ["M9", 280.856, 12.29], ["M9", 280.856, 17.29], ["M9", 276.856, 2.29], ["M9", 276.856, 7.29], ["M9", 276.856, 12.29], ["M9", 276.856, 17.29], ["M9", 272.856, 2.29], ["M9", 272.856, 7.29], ["M9", 272.856, 12.29], ["M9", 272.856, 17.29], ["M9", 268.856, 2.29], ["M9", 268.856, 7.29], ["M9", 268.856, 12.29], ["M9", 268.856, 17.29], ["M9", 280.856, 52.18], ["M9", 280.856, 57.18], ["M9", 280.856, 62.18], ["M9", 280.856, 67.18], ["M9", 276.856, 52.18], ["M9", 276.856, 57.18], ["M9", 276.856, 62.18], ["M9", 276.856, 67.18], ["M9", 272.856, 52.18], ["M9", 272.856, 57.18], ["M9", 272.856, 62.18], ["M9", 272.856, 67.18], ["M9", 268.856, 52.18], ["M9", 268.856, 57.18], ["M9", 268.856, 62.18], ["M9", 268.856, 67.18], ["M9", 280.856, 102.18], ["M9", 280.856, 107.18], ["M9", 280.856, 112.18], ["M9", 280.856, 117.18], ["M9", 276.856, 102.18], ["M9", 276.856, 107.18], ["M9", 276.856, 112.18], ["M9", 276.856, 117.18], ["M9", 272.856, 102.18], ["M9", 272.856, 107.18], ["M9", 272.856, 112.18], ["M9", 272.856, 117.18], ["M9", 268.856, 102.18], ["M9", 268.856, 107.18], ["M9", 268.856, 112.18], ["M9", 268.856, 117.18], ["M9", 280.856, 152.18], ["M9", 280.856, 157.18], ["M9", 280.856, 162.18], ["M9", 280.856, 167.18], ["M9", 276.856, 152.18], ["M9", 276.856, 157.18], ["M9", 276.856, 162.18], ["M9", 276.856, 167.18], ["M9", 272.856, 152.18], ["M9", 272.856, 157.18], ["M9", 272.856, 162.18], ["M9", 272.856, 167.18], ["M9", 268.856, 152.18], ["M9", 268.856, 157.18], ["M9", 268.856, 162.18], ["M9", 268.856, 167.18], ["M9", 280.856, 202.18], ["M9", 280.856, 207.18], ["M9", 280.856, 212.18], ["M9", 280.856, 217.18], ["M9", 276.856, 202.18], ["M9", 276.856, 207.18], ["M9", 276.856, 212.18], ["M9", 276.856, 217.18], ["M9", 272.856, 202.18], ["M9", 272.856, 207.18], ["M9", 272.856, 212.18], ["M9", 272.856, 217.18], ["M9", 268.856, 202.18], ["M9", 268.856, 207.18], ["M9", 268.856, 212.18], ["M9", 268.856, 217.18], ["M9", 280.856, 252.18], ["M9", 280.856, 257.18], ["M9", 280.856, 262.18], ["M9", 280.856, 267.18], ["M9", 276.856, 252.18], ["M9", 276.856, 257.18], ["M9", 276.856, 262.18], ["M9", 276.856, 267.18], ["M9", 272.856, 252.18], ["M9", 272.856, 257.18], ["M9", 272.856, 262.18], ["M9", 272.856, 267.18], ["M9", 268.856, 252.18], ["M9", 268.856, 257.18], ["M9", 268.856, 262.18], ["M9", 268.856, 267.18], ["M9", 280.856, 302.18], ["M9", 280.856, 307.18], ["M9", 280.856, 312.18], ["M9", 280.856, 317.18], ["M9", 276.856, 302.18], ["M9", 276.856, 307.18], ["M9", 276.856, 312.18], ["M9", 276.856, 317.18], ["M9", 272.856, 302.18], ["M9", 272.856, 307.18], ["M9", 272.856, 312.18], ["M9", 272.856, 317.18], ["M9", 268.856, 302.18], ["M9", 268.856, 307.18], ["M9", 268.856, 312.18], ["M9", 268.856, 317.18], ["M9", 280.856, 353.29], ["M9", 280.856, 358.29], ["M9", 276.856, 353.29], ["M9", 276.856, 358.29], ["M9", 272.856, 353.29], ["M9", 272.856, 358.29], ["M9", 268.856, 353.29], ["M9", 268.856, 358.29], ["M9", 380.856, 2.29], ["M9", 380.856, 7.29], ["M9", 380.856, 12.29], ["M9", 380.856, 17.29], ["M9", 376.856, 2.29], ["M9", 376.856, 7.29], ["M9", 376.856, 12.29], ["M9", 376.856, 17.29], ["M9", 372.856, 2.29], ["M9", 372.856, 7.29], ["M9", 372.856, 12.29], ["M9", 372.856, 17.29], ["M9", 368.856, 2.29], ["M9", 368.856, 7.29], ["M9", 368.856, 12.29], ["M9", 368.856, 17.29], ["M9", 380.856, 52.18], ["M9", 380.856, 57.18], ["M9", 380.856, 62.18], ["M9", 380.856, 67.18], ["M9", 376.856, 52.18], ["M9", 376.856, 57.18], ["M9", 376.856, 62.18], ["M9", 376.856, 67.18], ["M9", 372.856, 52.18], ["M9", 372.856, 57.18], ["M9", 372.856, 62.18], ["M9", 372.856, 67.18], ["M9", 368.856, 52.18], ["M9", 368.856, 57.18], ["M9", 368.856, 62.18], ["M9", 368.856, 67.18], ["M9", 380.856, 102.18], ["M9", 380.856, 107.18], ["M9", 380.856, 112.18], ["M9", 380.856, 117.18], ["M9", 376.856, 102.18], ["M9", 376.856, 107.18], ["M9", 376.856, 112.18], ["M9", 376.856, 117.18], ["M9", 372.856, 102.18], ["M9", 372.856, 107.18], ["M9", 372.856, 112.18], ["M9", 372.856, 117.18], ["M9", 368.856, 102.18], ["M9", 368.856, 107.18], ["M9", 368.856, 112.18], ["M9", 368.856, 117.18], ["M9", 380.856, 152.18], ["M9", 380.856, 157.18], ["M9", 380.856, 162.18], ["M9", 380.856, 167.18], ["M9", 376.856, 152.18], ["M9", 376.856, 157.18], ["M9", 376.856, 162.18], ["M9", 376.856, 167.18], ["M9", 372.856, 152.18], ["M9", 372.856, 157.18], ["M9", 372.856, 162.18], ["M9", 372.856, 167.18], ["M9", 368.856, 152.18], ["M9", 368.856, 157.18], ["M9", 368.856, 162.18], ["M9", 368.856, 167.18], ["M9", 380.856, 202.18], ["M9", 380.856, 207.18], ["M9", 380.856, 212.18], ["M9", 380.856, 217.18], ["M9", 376.856, 202.18], ["M9", 376.856, 207.18], ["M9", 376.856, 212.18], ["M9", 376.856, 217.18], ["M9", 372.856, 202.18], ["M9", 372.856, 207.18], ["M9", 372.856, 212.18], ["M9", 372.856, 217.18], ["M9", 368.856, 202.18], ["M9", 368.856, 207.18], ["M9", 368.856, 212.18], ["M9", 368.856, 217.18]]

# Feed points where each bump's pad covers M9 straps of its net, from the grid that the flow built.
# Written by make top-power-sources.
[power]
sources.VDD = [["M9", 30.64, 7.49], ["M9", 30.64, 12.49], ["M9", 30.64, 17.49], ["M9", 26.64, 7.49], ["M9", 26.64, 12.49], ["M9", 26.64, 17.49], ["M9", 22.64, 7.49], ["M9", 22.64, 12.49], ["M9", 22.64, 17.49], ["M9", 18.64, 7.49], ["M9", 18.64, 12.49], ["M9", 18.64, 17.49], ["M9", 30.64, 52.18], ["M9", 30.64, 57.18], ["M9", 30.64, 62.18], ["M9", 30.64, 67.18], ["M9", 26.64, 52.18], ["M9", 26.64, 57.18], ["M9", 26.64, 62.18], ["M9", 26.64, 67.18], ["M9", 22.64, 52.18], ["M9", 22.64, 57.18], ["M9", 22.64, 62.18], ["M9", 22.64, 67.18], ["M9", 18.64, 52.18], ["M9", 18.64, 57.18], ["M9", 18.64, 62.18], ["M9", 18.64, 67.18], ["M9", 30.64, 102.18], ["M9", 30.64, 107.18], ["M9", 30.64, 112.18], ["M9", 30.64, 117.18], ["M9", 26.64, 102.18], ["M9", 26.64, 107.18], ["M9", 26.64, 112.18], ["M9", 26.64, 117.18], ["M9", 22.64, 102.18], ["M9", 22.64, 107.18], ["M9", 22.64, 112.18], ["M9", 22.64, 117.18], ["M9", 18.64, 102.18], ["M9", 18.64, 107.18], ["M9", 18.64, 112.18], ["M9", 18.64, 117.18], ["M9", 30.64, 152.18], ["M9", 30.64, 157.18], ["M9", 30.64, 162.18], ["M9", 30.64, 167.18], ["M9", 26.64, 152.18], ["M9", 26.64, 157.18], ["M9", 26.64, 162.18], ["M9", 26.64, 167.18], ["M9", 22.64, 152.18], ["M9", 22.64, 157.18], ["M9", 22.64, 162.18], ["M9", 22.64, 167.18], ["M9", 18.64, 152.18], ["M9", 18.64, 157.18], ["M9", 18.64, 162.18], ["M9", 18.64, 167.18], ["M9", 30.64, 202.18], ["M9", 30.64, 207.18], ["M9", 30.64, 212.18], ["M9", 30.64, 217.18], ["M9", 26.64, 202.18], ["M9", 26.64, 207.18], ["M9", 26.64, 212.18], ["M9", 26.64, 217.18], ["M9", 22.64, 202.18], ["M9", 22.64, 207.18], ["M9", 22.64, 212.18], ["M9", 22.64, 217.18], ["M9", 18.64, 202.18], ["M9", 18.64, 207.18], ["M9", 18.64, 212.18], ["M9", 18.64, 217.18], ["M9", 30.64, 252.18], ["M9", 30.64, 257.18], ["M9", 30.64, 262.18], ["M9", 30.64, 267.18], ["M9", 26.64, 252.18], ["M9", 26.64, 257.18], ["M9", 26.64, 262.18], ["M9", 26.64, 267.18], ["M9", 22.64, 252.18], ["M9", 22.64, 257.18], ["M9", 22.64, 262.18], ["M9", 22.64, 267.18], ["M9", 18.64, 252.18], ["M9", 18.64, 257.18], ["M9", 18.64, 262.18], ["M9", 18.64, 267.18], ["M9", 30.64, 302.18], ["M9", 30.64, 307.18], ["M9", 30.64, 312.18], ["M9", 30.64, 317.18], ["M9", 26.64, 302.18], ["M9", 26.64, 307.18], ["M9", 26.64, 312.18], ["M9", 26.64, 317.18], ["M9", 22.64, 302.18], ["M9", 22.64, 307.18], ["M9", 22.64, 312.18], ["M9", 22.64, 317.18], ["M9", 18.64, 302.18], ["M9", 18.64, 307.18], ["M9", 18.64, 312.18], ["M9", 18.64, 317.18], ["M9", 30.64, 353.49], ["M9", 30.64, 358.49], ["M9", 30.64, 363.49], ["M9", 26.64, 353.49], ["M9", 26.64, 358.49], ["M9", 26.64, 363.49], ["M9", 22.64, 353.49], ["M9", 22.64, 358.49], ["M9", 22.64, 363.49], ["M9", 18.64, 353.49], ["M9", 18.64, 358.49], ["M9", 18.64, 363.49], ["M9", 130.64, 7.49], ["M9", 130.64, 12.49], ["M9", 130.64, 17.49], ["M9", 126.64, 7.49], ["M9", 126.64, 12.49], ["M9", 126.64, 17.49], ["M9", 122.64, 7.49], ["M9", 122.64, 12.49], ["M9", 122.64, 17.49], ["M9", 118.64, 7.49], ["M9", 118.64, 12.49], ["M9", 118.64, 17.49], ["M9", 130.64, 52.18], ["M9", 130.64, 57.18], ["M9", 130.64, 62.18], ["M9", 130.64, 67.18], ["M9", 126.64, 52.18], ["M9", 126.64, 57.18], ["M9", 126.64, 62.18], ["M9", 126.64, 67.18], ["M9", 122.64, 52.18], ["M9", 122.64, 57.18], ["M9", 122.64, 62.18], ["M9", 122.64, 67.18], ["M9", 118.64, 52.18], ["M9", 118.64, 57.18], ["M9", 118.64, 62.18], ["M9", 118.64, 67.18], ["M9", 130.64, 102.18], ["M9", 130.64, 107.18], ["M9", 130.64, 112.18], ["M9", 130.64, 117.18], ["M9", 126.64, 102.18], ["M9", 126.64, 107.18], ["M9", 126.64, 112.18], ["M9", 126.64, 117.18], ["M9", 122.64, 102.18], ["M9", 122.64, 107.18], ["M9", 122.64, 112.18], ["M9", 122.64, 117.18], ["M9", 118.64, 102.18], ["M9", 118.64, 107.18], ["M9", 118.64, 112.18], ["M9", 118.64, 117.18], ["M9", 130.64, 152.18], ["M9", 130.64, 157.18], ["M9", 130.64, 162.18], ["M9", 130.64, 167.18], ["M9", 126.64, 152.18], ["M9", 126.64, 157.18], ["M9", 126.64, 162.18], ["M9", 126.64, 167.18], ["M9", 122.64, 152.18], ["M9", 122.64, 157.18], ["M9", 122.64, 162.18], ["M9", 122.64, 167.18], ["M9", 118.64, 152.18], ["M9", 118.64, 157.18], ["M9", 118.64, 162.18], ["M9", 118.64, 167.18], ["M9", 130.64, 202.18], ["M9", 130.64, 207.18], ["M9", 130.64, 212.18], ["M9", 130.64, 217.18], ["M9", 126.64, 202.18], ["M9", 126.64, 207.18], ["M9", 126.64, 212.18], ["M9", 126.64, 217.18], ["M9", 122.64, 202.18], ["M9", 122.64, 207.18], ["M9", 122.64, 212.18], ["M9", 122.64, 217.18], ["M9", 118.64, 202.18], ["M9", 118.64, 207.18], ["M9", 118.64, 212.18], ["M9", 118.64, 217.18], ["M9", 130.64, 252.18], ["M9", 130.64, 257.18], ["M9", 130.64, 262.18], ["M9", 130.64, 267.18], ["M9", 126.64, 252.18], ["M9", 126.64, 257.18], ["M9", 126.64, 262.18], ["M9", 126.64, 267.18], ["M9", 122.64, 252.18], ["M9", 122.64, 257.18], ["M9", 122.64, 262.18], ["M9", 122.64, 267.18], ["M9", 118.64, 252.18], ["M9", 118.64, 257.18], ["M9", 118.64, 262.18], ["M9", 118.64, 267.18], ["M9", 130.64, 302.18], ["M9", 130.64, 307.18], ["M9", 130.64, 312.18], ["M9", 130.64, 317.18], ["M9", 126.64, 302.18], ["M9", 126.64, 307.18], ["M9", 126.64, 312.18], ["M9", 126.64, 317.18], ["M9", 122.64, 302.18], ["M9", 122.64, 307.18], ["M9", 122.64, 312.18], ["M9", 122.64, 317.18], ["M9", 118.64, 302.18], ["M9", 118.64, 307.18], ["M9", 118.64, 312.18], ["M9", 118.64, 317.18], ["M9", 130.64, 353.49], ["M9", 130.64, 358.49], ["M9", 130.64, 363.49], ["M9", 126.64, 353.49], ["M9", 126.64, 358.49], ["M9", 126.64, 363.49], ["M9", 122.64, 353.49], ["M9", 122.64, 358.49], ["M9", 122.64, 363.49], ["M9", 118.64, 353.49], ["M9", 118.64, 358.49], ["M9", 118.64, 363.49], ["M9", 230.64, 7.49], ["M9", 230.64, 12.49], ["M9", 230.64, 17.49], ["M9", 226.64, 7.49], ["M9", 226.64, 12.49], ["M9", 226.64, 17.49], ["M9", 222.64, 7.49], ["M9", 222.64, 12.49], ["M9", 222.64, 17.49], ["M9", 218.64, 7.49], ["M9", 218.64, 12.49], ["M9", 218.64, 17.49], ["M9", 230.64, 52.18], ["M9", 230.64, 57.18], ["M9", 230.64, 62.18], ["M9", 230.64, 67.18], ["M9", 226.64, 52.18], ["M9", 226.64, 57.18], ["M9", 226.64, 62.18], ["M9", 226.64, 67.18], ["M9", 222.64, 52.18], ["M9", 222.64, 57.18], ["M9", 222.64, 62.18], ["M9", 222.64, 67.18], ["M9", 218.64, 52.18], ["M9", 218.64, 57.18], ["M9", 218.64, 62.18], ["M9", 218.64, 67.18], ["M9", 230.64, 102.18], ["M9", 230.64, 107.18], ["M9", 230.64, 112.18], ["M9", 230.64, 117.18], ["M9", 226.64, 102.18], ["M9", 226.64, 107.18], ["M9", 226.64, 112.18], ["M9", 226.64, 117.18], ["M9", 222.64, 102.18], ["M9", 222.64, 107.18], ["M9", 222.64, 112.18], ["M9", 222.64, 117.18], ["M9", 218.64, 102.18], ["M9", 218.64, 107.18], ["M9", 218.64, 112.18], ["M9", 218.64, 117.18], ["M9", 230.64, 152.18], ["M9", 230.64, 157.18], ["M9", 230.64, 162.18], ["M9", 230.64, 167.18], ["M9", 226.64, 152.18], ["M9", 226.64, 157.18], ["M9", 226.64, 162.18], ["M9", 226.64, 167.18], ["M9", 222.64, 152.18], ["M9", 222.64, 157.18], ["M9", 222.64, 162.18], ["M9", 222.64, 167.18], ["M9", 218.64, 152.18], ["M9", 218.64, 157.18], ["M9", 218.64, 162.18], ["M9", 218.64, 167.18], ["M9", 230.64, 202.18], ["M9", 230.64, 207.18], ["M9", 230.64, 212.18], ["M9", 230.64, 217.18], ["M9", 226.64, 202.18], ["M9", 226.64, 207.18], ["M9", 226.64, 212.18], ["M9", 226.64, 217.18], ["M9", 222.64, 202.18], ["M9", 222.64, 207.18], ["M9", 222.64, 212.18], ["M9", 222.64, 217.18], ["M9", 218.64, 202.18], ["M9", 218.64, 207.18], ["M9", 218.64, 212.18], ["M9", 218.64, 217.18], ["M9", 230.64, 252.18], ["M9", 230.64, 257.18], ["M9", 230.64, 262.18], ["M9", 230.64, 267.18], ["M9", 226.64, 252.18], ["M9", 226.64, 257.18], ["M9", 226.64, 262.18], ["M9", 226.64, 267.18], ["M9", 222.64, 252.18], ["M9", 222.64, 257.18], ["M9", 222.64, 262.18], ["M9", 222.64, 267.18], ["M9", 218.64, 252.18], ["M9", 218.64, 257.18], ["M9", 218.64, 262.18], ["M9", 218.64, 267.18], ["M9", 230.64, 302.18], ["M9", 230.64, 307.18], ["M9", 230.64, 312.18], ["M9", 230.64, 317.18], ["M9", 226.64, 302.18], ["M9", 226.64, 307.18], ["M9", 226.64, 312.18], ["M9", 226.64, 317.18], ["M9", 222.64, 302.18], ["M9", 222.64, 307.18], ["M9", 222.64, 312.18], ["M9", 222.64, 317.18], ["M9", 218.64, 302.18], ["M9", 218.64, 307.18], ["M9", 218.64, 312.18], ["M9", 218.64, 317.18], ["M9", 230.64, 353.49], ["M9", 230.64, 358.49], ["M9", 230.64, 363.49], ["M9", 226.64, 353.49], ["M9", 226.64, 358.49], ["M9", 226.64, 363.49], ["M9", 222.64, 353.49], ["M9", 222.64, 358.49], ["M9", 222.64, 363.49], ["M9", 218.64, 353.49], ["M9", 218.64, 358.49], ["M9", 218.64, 363.49], ["M9", 330.64, 7.49], ["M9", 330.64, 12.49], ["M9", 330.64, 17.49], ["M9", 326.64, 7.49], ["M9", 326.64, 12.49], ["M9", 326.64, 17.49], ["M9", 322.64, 7.49], ["M9", 322.64, 12.49], ["M9", 322.64, 17.49], ["M9", 318.64, 7.49], ["M9", 318.64, 12.49], ["M9", 318.64, 17.49], ["M9", 330.64, 52.18], ["M9", 330.64, 57.18], ["M9", 330.64, 62.18], ["M9", 330.64, 67.18], ["M9", 326.64, 52.18], ["M9", 326.64, 57.18], ["M9", 326.64, 62.18], ["M9", 326.64, 67.18], ["M9", 322.64, 52.18], ["M9", 322.64, 57.18], ["M9", 322.64, 62.18], ["M9", 322.64, 67.18], ["M9", 318.64, 52.18], ["M9", 318.64, 57.18], ["M9", 318.64, 62.18], ["M9", 318.64, 67.18], ["M9", 330.64, 102.18], ["M9", 330.64, 107.18], ["M9", 330.64, 112.18], ["M9", 330.64, 117.18], ["M9", 326.64, 102.18], ["M9", 326.64, 107.18], ["M9", 326.64, 112.18], ["M9", 326.64, 117.18], ["M9", 322.64, 102.18], ["M9", 322.64, 107.18], ["M9", 322.64, 112.18], ["M9", 322.64, 117.18], ["M9", 318.64, 102.18], ["M9", 318.64, 107.18], ["M9", 318.64, 112.18], ["M9", 318.64, 117.18], ["M9", 330.64, 152.18], ["M9", 330.64, 157.18], ["M9", 330.64, 162.18], ["M9", 330.64, 167.18], ["M9", 326.64, 152.18], ["M9", 326.64, 157.18], ["M9", 326.64, 162.18], ["M9", 326.64, 167.18], ["M9", 322.64, 152.18], ["M9", 322.64, 157.18], ["M9", 322.64, 162.18], ["M9", 322.64, 167.18], ["M9", 318.64, 152.18], ["M9", 318.64, 157.18], ["M9", 318.64, 162.18], ["M9", 318.64, 167.18], ["M9", 330.64, 202.89], ["M9", 330.64, 207.89], ["M9", 330.64, 212.89], ["M9", 326.64, 202.89], ["M9", 326.64, 207.89], ["M9", 326.64, 212.89], ["M9", 322.64, 202.89], ["M9", 322.64, 207.89], ["M9", 322.64, 212.89], ["M9", 318.64, 202.89], ["M9", 318.64, 207.89], ["M9", 318.64, 212.89], ["M9", 430.64, 7.49], ["M9", 430.64, 12.49], ["M9", 430.64, 17.49], ["M9", 426.64, 7.49], ["M9", 426.64, 12.49], ["M9", 426.64, 17.49], ["M9", 422.64, 7.49], ["M9", 422.64, 12.49], ["M9", 422.64, 17.49], ["M9", 418.64, 7.49], ["M9", 418.64, 12.49], ["M9", 418.64, 17.49], ["M9", 430.64, 52.18], ["M9", 430.64, 57.18], ["M9", 430.64, 62.18], ["M9", 430.64, 67.18], ["M9", 426.64, 52.18], ["M9", 426.64, 57.18], ["M9", 426.64, 62.18], ["M9", 426.64, 67.18], ["M9", 422.64, 52.18], ["M9", 422.64, 57.18], ["M9", 422.64, 62.18], ["M9", 422.64, 67.18], ["M9", 418.64, 52.18], ["M9", 418.64, 57.18], ["M9", 418.64, 62.18], ["M9", 418.64, 67.18], ["M9", 430.64, 102.18], ["M9", 430.64, 107.18], ["M9", 430.64, 112.18], ["M9", 430.64, 117.18], ["M9", 426.64, 102.18], ["M9", 426.64, 107.18], ["M9", 426.64, 112.18], ["M9", 426.64, 117.18], ["M9", 422.64, 102.18], ["M9", 422.64, 107.18], ["M9", 422.64, 112.18], ["M9", 422.64, 117.18], ["M9", 418.64, 102.18], ["M9", 418.64, 107.18], ["M9", 418.64, 112.18], ["M9", 418.64, 117.18], ["M9", 430.64, 152.18], ["M9", 430.64, 157.18], ["M9", 430.64, 162.18], ["M9", 430.64, 167.18], ["M9", 426.64, 152.18], ["M9", 426.64, 157.18], ["M9", 426.64, 162.18], ["M9", 426.64, 167.18], ["M9", 422.64, 152.18], ["M9", 422.64, 157.18], ["M9", 422.64, 162.18], ["M9", 422.64, 167.18], ["M9", 418.64, 152.18], ["M9", 418.64, 157.18], ["M9", 418.64, 162.18], ["M9", 418.64, 167.18], ["M9", 430.64, 202.89], ["M9", 430.64, 207.89], ["M9", 430.64, 212.89], ["M9", 426.64, 202.89], ["M9", 426.64, 207.89], ["M9", 426.64, 212.89], ["M9", 422.64, 202.89], ["M9", 422.64, 207.89], ["M9", 422.64, 212.89], ["M9", 418.64, 202.89], ["M9", 418.64, 207.89], ["M9", 418.64, 212.89]]
sources.VSS = [["M9", 80.64, 2.29], ["M9", 80.64, 7.29], ["M9", 80.64, 12.29], ["M9", 80.64, 17.29], ["M9", 76.64, 2.29], ["M9", 76.64, 7.29], ["M9", 76.64, 12.29], ["M9", 76.64, 17.29], ["M9", 72.64, 2.29], ["M9", 72.64, 7.29], ["M9", 72.64, 12.29], ["M9", 72.64, 17.29], ["M9", 68.64, 2.29], ["M9", 68.64, 7.29], ["M9", 68.64, 12.29], ["M9", 68.64, 17.29], ["M9", 80.64, 52.18], ["M9", 80.64, 57.18], ["M9", 80.64, 62.18], ["M9", 80.64, 67.18], ["M9", 76.64, 52.18], ["M9", 76.64, 57.18], ["M9", 76.64, 62.18], ["M9", 76.64, 67.18], ["M9", 72.64, 52.18], ["M9", 72.64, 57.18], ["M9", 72.64, 62.18], ["M9", 72.64, 67.18], ["M9", 68.64, 52.18], ["M9", 68.64, 57.18], ["M9", 68.64, 62.18], ["M9", 68.64, 67.18], ["M9", 80.64, 102.18], ["M9", 80.64, 107.18], ["M9", 80.64, 112.18], ["M9", 80.64, 117.18], ["M9", 76.64, 102.18], ["M9", 76.64, 107.18], ["M9", 76.64, 112.18], ["M9", 76.64, 117.18], ["M9", 72.64, 102.18], ["M9", 72.64, 107.18], ["M9", 72.64, 112.18], ["M9", 72.64, 117.18], ["M9", 68.64, 102.18], ["M9", 68.64, 107.18], ["M9", 68.64, 112.18], ["M9", 68.64, 117.18], ["M9", 80.64, 152.18], ["M9", 80.64, 157.18], ["M9", 80.64, 162.18], ["M9", 80.64, 167.18], ["M9", 76.64, 152.18], ["M9", 76.64, 157.18], ["M9", 76.64, 162.18], ["M9", 76.64, 167.18], ["M9", 72.64, 152.18], ["M9", 72.64, 157.18], ["M9", 72.64, 162.18], ["M9", 72.64, 167.18], ["M9", 68.64, 152.18], ["M9", 68.64, 157.18], ["M9", 68.64, 162.18], ["M9", 68.64, 167.18], ["M9", 80.64, 202.18], ["M9", 80.64, 207.18], ["M9", 80.64, 212.18], ["M9", 80.64, 217.18], ["M9", 76.64, 202.18], ["M9", 76.64, 207.18], ["M9", 76.64, 212.18], ["M9", 76.64, 217.18], ["M9", 72.64, 202.18], ["M9", 72.64, 207.18], ["M9", 72.64, 212.18], ["M9", 72.64, 217.18], ["M9", 68.64, 202.18], ["M9", 68.64, 207.18], ["M9", 68.64, 212.18], ["M9", 68.64, 217.18], ["M9", 80.64, 252.18], ["M9", 80.64, 257.18], ["M9", 80.64, 262.18], ["M9", 80.64, 267.18], ["M9", 76.64, 252.18], ["M9", 76.64, 257.18], ["M9", 76.64, 262.18], ["M9", 76.64, 267.18], ["M9", 72.64, 252.18], ["M9", 72.64, 257.18], ["M9", 72.64, 262.18], ["M9", 72.64, 267.18], ["M9", 68.64, 252.18], ["M9", 68.64, 257.18], ["M9", 68.64, 262.18], ["M9", 68.64, 267.18], ["M9", 80.64, 302.18], ["M9", 80.64, 307.18], ["M9", 80.64, 312.18], ["M9", 80.64, 317.18], ["M9", 76.64, 302.18], ["M9", 76.64, 307.18], ["M9", 76.64, 312.18], ["M9", 76.64, 317.18], ["M9", 72.64, 302.18], ["M9", 72.64, 307.18], ["M9", 72.64, 312.18], ["M9", 72.64, 317.18], ["M9", 68.64, 302.18], ["M9", 68.64, 307.18], ["M9", 68.64, 312.18], ["M9", 68.64, 317.18], ["M9", 80.64, 353.29], ["M9", 80.64, 358.29], ["M9", 76.64, 353.29], ["M9", 76.64, 358.29], ["M9", 72.64, 353.29], ["M9", 72.64, 358.29], ["M9", 68.64, 353.29], ["M9", 68.64, 358.29], ["M9", 180.64, 2.29], ["M9", 180.64, 7.29], ["M9", 180.64, 12.29], ["M9", 180.64, 17.29], ["M9", 176.64, 2.29], ["M9", 176.64, 7.29], ["M9", 176.64, 12.29], ["M9", 176.64, 17.29], ["M9", 172.64, 2.29], ["M9", 172.64, 7.29], ["M9", 172.64, 12.29], ["M9", 172.64, 17.29], ["M9", 168.64, 2.29], ["M9", 168.64, 7.29], ["M9", 168.64, 12.29], ["M9", 168.64, 17.29], ["M9", 180.64, 52.18], ["M9", 180.64, 57.18], ["M9", 180.64, 62.18], ["M9", 180.64, 67.18], ["M9", 176.64, 52.18], ["M9", 176.64, 57.18], ["M9", 176.64, 62.18], ["M9", 176.64, 67.18], ["M9", 172.64, 52.18], ["M9", 172.64, 57.18], ["M9", 172.64, 62.18], ["M9", 172.64, 67.18], ["M9", 168.64, 52.18], ["M9", 168.64, 57.18], ["M9", 168.64, 62.18], ["M9", 168.64, 67.18], ["M9", 180.64, 102.18], ["M9", 180.64, 107.18], ["M9", 180.64, 112.18], ["M9", 180.64, 117.18], ["M9", 176.64, 102.18], ["M9", 176.64, 107.18], ["M9", 176.64, 112.18], ["M9", 176.64, 117.18], ["M9", 172.64, 102.18], ["M9", 172.64, 107.18], ["M9", 172.64, 112.18], ["M9", 172.64, 117.18], ["M9", 168.64, 102.18], ["M9", 168.64, 107.18], ["M9", 168.64, 112.18], ["M9", 168.64, 117.18], ["M9", 180.64, 152.18], ["M9", 180.64, 157.18], ["M9", 180.64, 162.18], ["M9", 180.64, 167.18], ["M9", 176.64, 152.18], ["M9", 176.64, 157.18], ["M9", 176.64, 162.18], ["M9", 176.64, 167.18], ["M9", 172.64, 152.18], ["M9", 172.64, 157.18], ["M9", 172.64, 162.18], ["M9", 172.64, 167.18], ["M9", 168.64, 152.18], ["M9", 168.64, 157.18], ["M9", 168.64, 162.18], ["M9", 168.64, 167.18], ["M9", 180.64, 202.18], ["M9", 180.64, 207.18], ["M9", 180.64, 212.18], ["M9", 180.64, 217.18], ["M9", 176.64, 202.18], ["M9", 176.64, 207.18], ["M9", 176.64, 212.18], ["M9", 176.64, 217.18], ["M9", 172.64, 202.18], ["M9", 172.64, 207.18], ["M9", 172.64, 212.18], ["M9", 172.64, 217.18], ["M9", 168.64, 202.18], ["M9", 168.64, 207.18], ["M9", 168.64, 212.18], ["M9", 168.64, 217.18], ["M9", 180.64, 252.18], ["M9", 180.64, 257.18], ["M9", 180.64, 262.18], ["M9", 180.64, 267.18], ["M9", 176.64, 252.18], ["M9", 176.64, 257.18], ["M9", 176.64, 262.18], ["M9", 176.64, 267.18], ["M9", 172.64, 252.18], ["M9", 172.64, 257.18], ["M9", 172.64, 262.18], ["M9", 172.64, 267.18], ["M9", 168.64, 252.18], ["M9", 168.64, 257.18], ["M9", 168.64, 262.18], ["M9", 168.64, 267.18], ["M9", 180.64, 302.18], ["M9", 180.64, 307.18], ["M9", 180.64, 312.18], ["M9", 180.64, 317.18], ["M9", 176.64, 302.18], ["M9", 176.64, 307.18], ["M9", 176.64, 312.18], ["M9", 176.64, 317.18], ["M9", 172.64, 302.18], ["M9", 172.64, 307.18], ["M9", 172.64, 312.18], ["M9", 172.64, 317.18], ["M9", 168.64, 302.18], ["M9", 168.64, 307.18], ["M9", 168.64, 312.18], ["M9", 168.64, 317.18], ["M9", 180.64, 353.29], ["M9", 180.64, 358.29], ["M9", 176.64, 353.29], ["M9", 176.64, 358.29], ["M9", 172.64, 353.29], ["M9", 172.64, 358.29], ["M9", 168.64, 353.29], ["M9", 168.64, 358.29], ["M9", 280.64, 2.29], ["M9", 280.64, 7.29], ["M9", 280.64, 12.29], ["M9", 280.64, 17.29], ["M9", 276.64, 2.29], ["M9", 276.64, 7.29], ["M9", 276.64, 12.29], ["M9", 276.64, 17.29], ["M9", 272.64, 2.29], ["M9", 272.64, 7.29], ["M9", 272.64, 12.29], ["M9", 272.64, 17.29], ["M9", 268.64, 2.29], ["M9", 268.64, 7.29], ["M9", 268.64, 12.29], ["M9", 268.64, 17.29], ["M9", 280.64, 52.18], ["M9", 280.64, 57.18], ["M9", 280.64, 62.18], ["M9", 280.64, 67.18], ["M9", 276.64, 52.18], ["M9", 276.64, 57.18], ["M9", 276.64, 62.18], ["M9", 276.64, 67.18], ["M9", 272.64, 52.18], ["M9", 272.64, 57.18], ["M9", 272.64, 62.18], ["M9", 272.64, 67.18], ["M9", 268.64, 52.18], ["M9", 268.64, 57.18], ["M9", 268.64, 62.18], ["M9", 268.64, 67.18], ["M9", 280.64, 102.18], ["M9", 280.64, 107.18], ["M9", 280.64, 112.18], ["M9", 280.64, 117.18], ["M9", 276.64, 102.18], ["M9", 276.64, 107.18], ["M9", 276.64, 112.18], ["M9", 276.64, 117.18], ["M9", 272.64, 102.18], ["M9", 272.64, 107.18], ["M9", 272.64, 112.18], ["M9", 272.64, 117.18], ["M9", 268.64, 102.18], ["M9", 268.64, 107.18], ["M9", 268.64, 112.18], ["M9", 268.64, 117.18], ["M9", 280.64, 152.18], ["M9", 280.64, 157.18], ["M9", 280.64, 162.18], ["M9", 280.64, 167.18], ["M9", 276.64, 152.18], ["M9", 276.64, 157.18], ["M9", 276.64, 162.18], ["M9", 276.64, 167.18], ["M9", 272.64, 152.18], ["M9", 272.64, 157.18], ["M9", 272.64, 162.18], ["M9", 272.64, 167.18], ["M9", 268.64, 152.18], ["M9", 268.64, 157.18], ["M9", 268.64, 162.18], ["M9", 268.64, 167.18], ["M9", 280.64, 202.18], ["M9", 280.64, 207.18], ["M9", 280.64, 212.18], ["M9", 280.64, 217.18], ["M9", 276.64, 202.18], ["M9", 276.64, 207.18], ["M9", 276.64, 212.18], ["M9", 276.64, 217.18], ["M9", 272.64, 202.18], ["M9", 272.64, 207.18], ["M9", 272.64, 212.18], ["M9", 272.64, 217.18], ["M9", 268.64, 202.18], ["M9", 268.64, 207.18], ["M9", 268.64, 212.18], ["M9", 268.64, 217.18], ["M9", 280.64, 252.18], ["M9", 280.64, 257.18], ["M9", 280.64, 262.18], ["M9", 280.64, 267.18], ["M9", 276.64, 252.18], ["M9", 276.64, 257.18], ["M9", 276.64, 262.18], ["M9", 276.64, 267.18], ["M9", 272.64, 252.18], ["M9", 272.64, 257.18], ["M9", 272.64, 262.18], ["M9", 272.64, 267.18], ["M9", 268.64, 252.18], ["M9", 268.64, 257.18], ["M9", 268.64, 262.18], ["M9", 268.64, 267.18], ["M9", 280.64, 302.18], ["M9", 280.64, 307.18], ["M9", 280.64, 312.18], ["M9", 280.64, 317.18], ["M9", 276.64, 302.18], ["M9", 276.64, 307.18], ["M9", 276.64, 312.18], ["M9", 276.64, 317.18], ["M9", 272.64, 302.18], ["M9", 272.64, 307.18], ["M9", 272.64, 312.18], ["M9", 272.64, 317.18], ["M9", 268.64, 302.18], ["M9", 268.64, 307.18], ["M9", 268.64, 312.18], ["M9", 268.64, 317.18], ["M9", 280.64, 353.29], ["M9", 280.64, 358.29], ["M9", 276.64, 353.29], ["M9", 276.64, 358.29], ["M9", 272.64, 353.29], ["M9", 272.64, 358.29], ["M9", 268.64, 353.29], ["M9", 268.64, 358.29], ["M9", 380.64, 2.29], ["M9", 380.64, 7.29], ["M9", 380.64, 12.29], ["M9", 380.64, 17.29], ["M9", 376.64, 2.29], ["M9", 376.64, 7.29], ["M9", 376.64, 12.29], ["M9", 376.64, 17.29], ["M9", 372.64, 2.29], ["M9", 372.64, 7.29], ["M9", 372.64, 12.29], ["M9", 372.64, 17.29], ["M9", 368.64, 2.29], ["M9", 368.64, 7.29], ["M9", 368.64, 12.29], ["M9", 368.64, 17.29], ["M9", 380.64, 52.18], ["M9", 380.64, 57.18], ["M9", 380.64, 62.18], ["M9", 380.64, 67.18], ["M9", 376.64, 52.18], ["M9", 376.64, 57.18], ["M9", 376.64, 62.18], ["M9", 376.64, 67.18], ["M9", 372.64, 52.18], ["M9", 372.64, 57.18], ["M9", 372.64, 62.18], ["M9", 372.64, 67.18], ["M9", 368.64, 52.18], ["M9", 368.64, 57.18], ["M9", 368.64, 62.18], ["M9", 368.64, 67.18], ["M9", 380.64, 102.18], ["M9", 380.64, 107.18], ["M9", 380.64, 112.18], ["M9", 380.64, 117.18], ["M9", 376.64, 102.18], ["M9", 376.64, 107.18], ["M9", 376.64, 112.18], ["M9", 376.64, 117.18], ["M9", 372.64, 102.18], ["M9", 372.64, 107.18], ["M9", 372.64, 112.18], ["M9", 372.64, 117.18], ["M9", 368.64, 102.18], ["M9", 368.64, 107.18], ["M9", 368.64, 112.18], ["M9", 368.64, 117.18], ["M9", 380.64, 152.18], ["M9", 380.64, 157.18], ["M9", 380.64, 162.18], ["M9", 380.64, 167.18], ["M9", 376.64, 152.18], ["M9", 376.64, 157.18], ["M9", 376.64, 162.18], ["M9", 376.64, 167.18], ["M9", 372.64, 152.18], ["M9", 372.64, 157.18], ["M9", 372.64, 162.18], ["M9", 372.64, 167.18], ["M9", 368.64, 152.18], ["M9", 368.64, 157.18], ["M9", 368.64, 162.18], ["M9", 368.64, 167.18], ["M9", 380.64, 202.18], ["M9", 380.64, 207.18], ["M9", 380.64, 212.18], ["M9", 380.64, 217.18], ["M9", 376.64, 202.18], ["M9", 376.64, 207.18], ["M9", 376.64, 212.18], ["M9", 376.64, 217.18], ["M9", 372.64, 202.18], ["M9", 372.64, 207.18], ["M9", 372.64, 212.18], ["M9", 372.64, 217.18], ["M9", 368.64, 202.18], ["M9", 368.64, 207.18], ["M9", 368.64, 212.18], ["M9", 368.64, 217.18]]

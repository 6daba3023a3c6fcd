# Written by flow/lut_engine/bump_sources.py from build/lut_engine/pdn.def.
[power]
sources.VDD = [["M9", 17.500, 17.500], ["M9", 17.500, 22.500], ["M9", 17.500, 27.500], ["M9", 17.500, 32.500], ["M9", 27.500, 17.500], ["M9", 27.500, 22.500], ["M9", 27.500, 27.500], ["M9", 27.500, 32.500], ["M9", 17.500, 117.500], ["M9", 17.500, 122.500], ["M9", 17.500, 127.500], ["M9", 17.500, 132.500], ["M9", 27.500, 117.500], ["M9", 27.500, 122.500], ["M9", 27.500, 127.500], ["M9", 27.500, 132.500], ["M9", 67.500, 67.500], ["M9", 67.500, 72.500], ["M9", 67.500, 77.500], ["M9", 67.500, 82.500], ["M9", 77.500, 67.500], ["M9", 77.500, 72.500], ["M9", 77.500, 77.500], ["M9", 77.500, 82.500], ["M9", 67.500, 167.500], ["M9", 67.500, 172.500], ["M9", 67.500, 177.500], ["M9", 67.500, 182.500], ["M9", 77.500, 167.500], ["M9", 77.500, 172.500], ["M9", 77.500, 177.500], ["M9", 77.500, 182.500], ["M9", 117.500, 17.500], ["M9", 117.500, 22.500], ["M9", 117.500, 27.500], ["M9", 117.500, 32.500], ["M9", 127.500, 17.500], ["M9", 127.500, 22.500], ["M9", 127.500, 27.500], ["M9", 127.500, 32.500], ["M9", 117.500, 117.500], ["M9", 117.500, 122.500], ["M9", 117.500, 127.500], ["M9", 117.500, 132.500], ["M9", 127.500, 117.500], ["M9", 127.500, 122.500], ["M9", 127.500, 127.500], ["M9", 127.500, 132.500], ["M9", 167.500, 67.500], ["M9", 167.500, 72.500], ["M9", 167.500, 77.500], ["M9", 167.500, 82.500], ["M9", 177.500, 67.500], ["M9", 177.500, 72.500], ["M9", 177.500, 77.500], ["M9", 177.500, 82.500], ["M9", 167.500, 167.500], ["M9", 167.500, 172.500], ["M9", 167.500, 177.500], ["M9", 167.500, 182.500], ["M9", 177.500, 167.500], ["M9", 177.500, 172.500], ["M9", 177.500, 177.500], ["M9", 177.500, 182.500], ["M9", 217.500, 17.500], ["M9", 217.500, 22.500], ["M9", 217.500, 27.500], ["M9", 217.500, 32.500], ["M9", 227.500, 17.500], ["M9", 227.500, 22.500], ["M9", 227.500, 27.500], ["M9", 227.500, 32.500], ["M9", 217.500, 117.500], ["M9", 217.500, 122.500], ["M9", 217.500, 127.500], ["M9", 217.500, 132.500], ["M9", 227.500, 117.500], ["M9", 227.500, 122.500], ["M9", 227.500, 127.500], ["M9", 227.500, 132.500], ["M9", 267.500, 67.500], ["M9", 267.500, 72.500], ["M9", 267.500, 77.500], ["M9", 267.500, 82.500], ["M9", 277.500, 67.500], ["M9", 277.500, 72.500], ["M9", 277.500, 77.500], ["M9", 277.500, 82.500], ["M9", 267.500, 167.500], ["M9", 267.500, 172.500], ["M9", 267.500, 177.500], ["M9", 267.500, 182.500], ["M9", 277.500, 167.500], ["M9", 277.500, 172.500], ["M9", 277.500, 177.500], ["M9", 277.500, 182.500], ["M9", 317.500, 17.500], ["M9", 317.500, 22.500], ["M9", 317.500, 27.500], ["M9", 317.500, 32.500], ["M9", 327.500, 17.500], ["M9", 327.500, 22.500], ["M9", 327.500, 27.500], ["M9", 327.500, 32.500], ["M9", 317.500, 117.500], ["M9", 317.500, 122.500], ["M9", 317.500, 127.500], ["M9", 317.500, 132.500], ["M9", 327.500, 117.500], ["M9", 327.500, 122.500], ["M9", 327.500, 127.500], ["M9", 327.500, 132.500], ["M9", 367.500, 67.500], ["M9", 367.500, 72.500], ["M9", 367.500, 77.500], ["M9", 367.500, 82.500], ["M9", 377.500, 67.500], ["M9", 377.500, 72.500], ["M9", 377.500, 77.500], ["M9", 377.500, 82.500], ["M9", 367.500, 167.500], ["M9", 367.500, 172.500], ["M9", 367.500, 177.500], ["M9", 367.500, 182.500], ["M9", 377.500, 167.500], ["M9", 377.500, 172.500], ["M9", 377.500, 177.500], ["M9", 377.500, 182.500], ["M9", 417.500, 17.500], ["M9", 417.500, 22.500], ["M9", 417.500, 27.500], ["M9", 417.500, 32.500], ["M9", 427.500, 17.500], ["M9", 427.500, 22.500], ["M9", 427.500, 27.500], ["M9", 427.500, 32.500], ["M9", 417.500, 117.500], ["M9", 417.500, 122.500], ["M9", 417.500, 127.500], ["M9", 417.500, 132.500], ["M9", 427.500, 117.500], ["M9", 427.500, 122.500], ["M9", 427.500, 127.500], ["M9", 427.500, 132.500], ["M9", 467.500, 67.500], ["M9", 467.500, 72.500], ["M9", 467.500, 77.500], ["M9", 467.500, 82.500], ["M9", 477.500, 67.500], ["M9", 477.500, 72.500], ["M9", 477.500, 77.500], ["M9", 477.500, 82.500], ["M9", 467.500, 167.500], ["M9", 467.500, 172.500], ["M9", 467.500, 177.500], ["M9", 467.500, 182.500], ["M9", 477.500, 167.500], ["M9", 477.500, 172.500], ["M9", 477.500, 177.500], ["M9", 477.500, 182.500]]
sources.VSS = [["M9", 22.500, 67.500], ["M9", 22.500, 72.500], ["M9", 22.500, 77.500], ["M9", 22.500, 82.500], ["M9", 32.500, 67.500], ["M9", 32.500, 72.500], ["M9", 32.500, 77.500], ["M9", 32.500, 82.500], ["M9", 22.500, 167.500], ["M9", 22.500, 172.500], ["M9", 22.500, 177.500], ["M9", 22.500, 182.500], ["M9", 32.500, 167.500], ["M9", 32.500, 172.500], ["M9", 32.500, 177.500], ["M9", 32.500, 182.500], ["M9", 72.500, 17.500], ["M9", 72.500, 22.500], ["M9", 72.500, 27.500], ["M9", 72.500, 32.500], ["M9", 82.500, 17.500], ["M9", 82.500, 22.500], ["M9", 82.500, 27.500], ["M9", 82.500, 32.500], ["M9", 72.500, 117.500], ["M9", 72.500, 122.500], ["M9", 72.500, 127.500], ["M9", 72.500, 132.500], ["M9", 82.500, 117.500], ["M9", 82.500, 122.500], ["M9", 82.500, 127.500], ["M9", 82.500, 132.500], ["M9", 122.500, 67.500], ["M9", 122.500, 72.500], ["M9", 122.500, 77.500], ["M9", 122.500, 82.500], ["M9", 132.500, 67.500], ["M9", 132.500, 72.500], ["M9", 132.500, 77.500], ["M9", 132.500, 82.500], ["M9", 122.500, 167.500], ["M9", 122.500, 172.500], ["M9", 122.500, 177.500], ["M9", 122.500, 182.500], ["M9", 132.500, 167.500], ["M9", 132.500, 172.500], ["M9", 132.500, 177.500], ["M9", 132.500, 182.500], ["M9", 172.500, 17.500], ["M9", 172.500, 22.500], ["M9", 172.500, 27.500], ["M9", 172.500, 32.500], ["M9", 182.500, 17.500], ["M9", 182.500, 22.500], ["M9", 182.500, 27.500], ["M9", 182.500, 32.500], ["M9", 172.500, 117.500], ["M9", 172.500, 122.500], ["M9", 172.500, 127.500], ["M9", 172.500, 132.500], ["M9", 182.500, 117.500], ["M9", 182.500, 122.500], ["M9", 182.500, 127.500], ["M9", 182.500, 132.500], ["M9", 222.500, 67.500], ["M9", 222.500, 72.500], ["M9", 222.500, 77.500], ["M9", 222.500, 82.500], ["M9", 232.500, 67.500], ["M9", 232.500, 72.500], ["M9", 232.500, 77.500], ["M9", 232.500, 82.500], ["M9", 222.500, 167.500], ["M9", 222.500, 172.500], ["M9", 222.500, 177.500], ["M9", 222.500, 182.500], ["M9", 232.500, 167.500], ["M9", 232.500, 172.500], ["M9", 232.500, 177.500], ["M9", 232.500, 182.500], ["M9", 272.500, 17.500], ["M9", 272.500, 22.500], ["M9", 272.500, 27.500], ["M9", 272.500, 32.500], ["M9", 282.500, 17.500], ["M9", 282.500, 22.500], ["M9", 282.500, 27.500], ["M9", 282.500, 32.500], ["M9", 272.500, 117.500], ["M9", 272.500, 122.500], ["M9", 272.500, 127.500], ["M9", 272.500, 132.500], ["M9", 282.500, 117.500], ["M9", 282.500, 122.500], ["M9", 282.500, 127.500], ["M9", 282.500, 132.500], ["M9", 322.500, 67.500], ["M9", 322.500, 72.500], ["M9", 322.500, 77.500], ["M9", 322.500, 82.500], ["M9", 332.500, 67.500], ["M9", 332.500, 72.500], ["M9", 332.500, 77.500], ["M9", 332.500, 82.500], ["M9", 322.500, 167.500], ["M9", 322.500, 172.500], ["M9", 322.500, 177.500], ["M9", 322.500, 182.500], ["M9", 332.500, 167.500], ["M9", 332.500, 172.500], ["M9", 332.500, 177.500], ["M9", 332.500, 182.500], ["M9", 372.500, 17.500], ["M9", 372.500, 22.500], ["M9", 372.500, 27.500], ["M9", 372.500, 32.500], ["M9", 382.500, 17.500], ["M9", 382.500, 22.500], ["M9", 382.500, 27.500], ["M9", 382.500, 32.500], ["M9", 372.500, 117.500], ["M9", 372.500, 122.500], ["M9", 372.500, 127.500], ["M9", 372.500, 132.500], ["M9", 382.500, 117.500], ["M9", 382.500, 122.500], ["M9", 382.500, 127.500], ["M9", 382.500, 132.500], ["M9", 422.500, 67.500], ["M9", 422.500, 72.500], ["M9", 422.500, 77.500], ["M9", 422.500, 82.500], ["M9", 432.500, 67.500], ["M9", 432.500, 72.500], ["M9", 432.500, 77.500], ["M9", 432.500, 82.500], ["M9", 422.500, 167.500], ["M9", 422.500, 172.500], ["M9", 422.500, 177.500], ["M9", 422.500, 182.500], ["M9", 432.500, 167.500], ["M9", 432.500, 172.500], ["M9", 432.500, 177.500], ["M9", 432.500, 182.500], ["M9", 472.500, 17.500], ["M9", 472.500, 22.500], ["M9", 472.500, 27.500], ["M9", 472.500, 32.500], ["M9", 482.500, 17.500], ["M9", 482.500, 22.500], ["M9", 482.500, 27.500], ["M9", 482.500, 32.500], ["M9", 472.500, 117.500], ["M9", 472.500, 122.500], ["M9", 472.500, 127.500], ["M9", 472.500, 132.500], ["M9", 482.500, 117.500], ["M9", 482.500, 122.500], ["M9", 482.500, 127.500], ["M9", 482.500, 132.500]]

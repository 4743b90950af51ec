# Feed points of the tile's bumps on the M9 straps, written by flow/riu/bumps.py from the
# top's outline: make bumps-top
[power]
sources.VDD = [
  ["M9", 19, 18], ["M9", 19, 21.5], ["M9", 19, 25], ["M9", 19, 28.5], ["M9", 19, 32], ["M9", 23, 18],
  ["M9", 23, 21.5], ["M9", 23, 25], ["M9", 23, 28.5], ["M9", 23, 32], ["M9", 27, 18], ["M9", 27, 21.5],
  ["M9", 27, 25], ["M9", 27, 28.5], ["M9", 27, 32], ["M9", 31, 18], ["M9", 31, 21.5], ["M9", 31, 25],
  ["M9", 31, 28.5], ["M9", 31, 32], ["M9", 19, 68], ["M9", 19, 71.5], ["M9", 19, 75], ["M9", 19, 78.5],
  ["M9", 19, 82], ["M9", 23, 68], ["M9", 23, 71.5], ["M9", 23, 75], ["M9", 23, 78.5], ["M9", 23, 82],
  ["M9", 27, 68], ["M9", 27, 71.5], ["M9", 27, 75], ["M9", 27, 78.5], ["M9", 27, 82], ["M9", 31, 68],
  ["M9", 31, 71.5], ["M9", 31, 75], ["M9", 31, 78.5], ["M9", 31, 82], ["M9", 19, 118], ["M9", 19, 121.5],
  ["M9", 19, 125], ["M9", 19, 128.5], ["M9", 19, 132], ["M9", 23, 118], ["M9", 23, 121.5], ["M9", 23, 125],
  ["M9", 23, 128.5], ["M9", 23, 132], ["M9", 27, 118], ["M9", 27, 121.5], ["M9", 27, 125], ["M9", 27, 128.5],
  ["M9", 27, 132], ["M9", 31, 118], ["M9", 31, 121.5], ["M9", 31, 125], ["M9", 31, 128.5], ["M9", 31, 132],
  ["M9", 19, 168], ["M9", 19, 171.5], ["M9", 19, 175], ["M9", 19, 178.5], ["M9", 19, 182], ["M9", 23, 168],
  ["M9", 23, 171.5], ["M9", 23, 175], ["M9", 23, 178.5], ["M9", 23, 182], ["M9", 27, 168], ["M9", 27, 171.5],
  ["M9", 27, 175], ["M9", 27, 178.5], ["M9", 27, 182], ["M9", 31, 168], ["M9", 31, 171.5], ["M9", 31, 175],
  ["M9", 31, 178.5], ["M9", 31, 182], ["M9", 19, 218], ["M9", 19, 221.5], ["M9", 19, 225], ["M9", 19, 228.5],
  ["M9", 19, 232], ["M9", 23, 218], ["M9", 23, 221.5], ["M9", 23, 225], ["M9", 23, 228.5], ["M9", 23, 232],
  ["M9", 27, 218], ["M9", 27, 221.5], ["M9", 27, 225], ["M9", 27, 228.5], ["M9", 27, 232], ["M9", 31, 218],
  ["M9", 31, 221.5], ["M9", 31, 225], ["M9", 31, 228.5], ["M9", 31, 232], ["M9", 19, 268], ["M9", 19, 271.5],
  ["M9", 19, 275], ["M9", 19, 278.5], ["M9", 19, 282], ["M9", 23, 268], ["M9", 23, 271.5], ["M9", 23, 275],
  ["M9", 23, 278.5], ["M9", 23, 282], ["M9", 27, 268], ["M9", 27, 271.5], ["M9", 27, 275], ["M9", 27, 278.5],
  ["M9", 27, 282], ["M9", 31, 268], ["M9", 31, 271.5], ["M9", 31, 275], ["M9", 31, 278.5], ["M9", 31, 282],
  ["M9", 19, 318], ["M9", 19, 321.5], ["M9", 19, 325], ["M9", 19, 328.5], ["M9", 19, 332], ["M9", 23, 318],
  ["M9", 23, 321.5], ["M9", 23, 325], ["M9", 23, 328.5], ["M9", 23, 332], ["M9", 27, 318], ["M9", 27, 321.5],
  ["M9", 27, 325], ["M9", 27, 328.5], ["M9", 27, 332], ["M9", 31, 318], ["M9", 31, 321.5], ["M9", 31, 325],
  ["M9", 31, 328.5], ["M9", 31, 332], ["M9", 69, 18], ["M9", 69, 21.5], ["M9", 69, 25], ["M9", 69, 28.5],
  ["M9", 69, 32], ["M9", 73, 18], ["M9", 73, 21.5], ["M9", 73, 25], ["M9", 73, 28.5], ["M9", 73, 32],
  ["M9", 77, 18], ["M9", 77, 21.5], ["M9", 77, 25], ["M9", 77, 28.5], ["M9", 77, 32], ["M9", 81, 18],
  ["M9", 81, 21.5], ["M9", 81, 25], ["M9", 81, 28.5], ["M9", 81, 32], ["M9", 69, 68], ["M9", 69, 71.5],
  ["M9", 69, 75], ["M9", 69, 78.5], ["M9", 69, 82], ["M9", 73, 68], ["M9", 73, 71.5], ["M9", 73, 75],
  ["M9", 73, 78.5], ["M9", 73, 82], ["M9", 77, 68], ["M9", 77, 71.5], ["M9", 77, 75], ["M9", 77, 78.5],
  ["M9", 77, 82], ["M9", 81, 68], ["M9", 81, 71.5], ["M9", 81, 75], ["M9", 81, 78.5], ["M9", 81, 82],
  ["M9", 69, 118], ["M9", 69, 121.5], ["M9", 69, 125], ["M9", 69, 128.5], ["M9", 69, 132], ["M9", 73, 118],
  ["M9", 73, 121.5], ["M9", 73, 125], ["M9", 73, 128.5], ["M9", 73, 132], ["M9", 77, 118], ["M9", 77, 121.5],
  ["M9", 77, 125], ["M9", 77, 128.5], ["M9", 77, 132], ["M9", 81, 118], ["M9", 81, 121.5], ["M9", 81, 125],
  ["M9", 81, 128.5], ["M9", 81, 132], ["M9", 69, 168], ["M9", 69, 171.5], ["M9", 69, 175], ["M9", 69, 178.5],
  ["M9", 69, 182], ["M9", 73, 168], ["M9", 73, 171.5], ["M9", 73, 175], ["M9", 73, 178.5], ["M9", 73, 182],
  ["M9", 77, 168], ["M9", 77, 171.5], ["M9", 77, 175], ["M9", 77, 178.5], ["M9", 77, 182], ["M9", 81, 168],
  ["M9", 81, 171.5], ["M9", 81, 175], ["M9", 81, 178.5], ["M9", 81, 182], ["M9", 69, 218], ["M9", 69, 221.5],
  ["M9", 69, 225], ["M9", 69, 228.5], ["M9", 69, 232], ["M9", 73, 218], ["M9", 73, 221.5], ["M9", 73, 225],
  ["M9", 73, 228.5], ["M9", 73, 232], ["M9", 77, 218], ["M9", 77, 221.5], ["M9", 77, 225], ["M9", 77, 228.5],
  ["M9", 77, 232], ["M9", 81, 218], ["M9", 81, 221.5], ["M9", 81, 225], ["M9", 81, 228.5], ["M9", 81, 232],
  ["M9", 69, 268], ["M9", 69, 271.5], ["M9", 69, 275], ["M9", 69, 278.5], ["M9", 69, 282], ["M9", 73, 268],
  ["M9", 73, 271.5], ["M9", 73, 275], ["M9", 73, 278.5], ["M9", 73, 282], ["M9", 77, 268], ["M9", 77, 271.5],
  ["M9", 77, 275], ["M9", 77, 278.5], ["M9", 77, 282], ["M9", 81, 268], ["M9", 81, 271.5], ["M9", 81, 275],
  ["M9", 81, 278.5], ["M9", 81, 282], ["M9", 69, 318], ["M9", 69, 321.5], ["M9", 69, 325], ["M9", 69, 328.5],
  ["M9", 69, 332], ["M9", 73, 318], ["M9", 73, 321.5], ["M9", 73, 325], ["M9", 73, 328.5], ["M9", 73, 332],
  ["M9", 77, 318], ["M9", 77, 321.5], ["M9", 77, 325], ["M9", 77, 328.5], ["M9", 77, 332], ["M9", 81, 318],
  ["M9", 81, 321.5], ["M9", 81, 325], ["M9", 81, 328.5], ["M9", 81, 332], ["M9", 119, 18], ["M9", 119, 21.5],
  ["M9", 119, 25], ["M9", 119, 28.5], ["M9", 119, 32], ["M9", 123, 18], ["M9", 123, 21.5], ["M9", 123, 25],
  ["M9", 123, 28.5], ["M9", 123, 32], ["M9", 127, 18], ["M9", 127, 21.5], ["M9", 127, 25], ["M9", 127, 28.5],
  ["M9", 127, 32], ["M9", 131, 18], ["M9", 131, 21.5], ["M9", 131, 25], ["M9", 131, 28.5], ["M9", 131, 32],
  ["M9", 119, 68], ["M9", 119, 71.5], ["M9", 119, 75], ["M9", 119, 78.5], ["M9", 119, 82], ["M9", 123, 68],
  ["M9", 123, 71.5], ["M9", 123, 75], ["M9", 123, 78.5], ["M9", 123, 82], ["M9", 127, 68], ["M9", 127, 71.5],
  ["M9", 127, 75], ["M9", 127, 78.5], ["M9", 127, 82], ["M9", 131, 68], ["M9", 131, 71.5], ["M9", 131, 75],
  ["M9", 131, 78.5], ["M9", 131, 82], ["M9", 119, 118], ["M9", 119, 121.5], ["M9", 119, 125], ["M9", 119, 128.5],
  ["M9", 119, 132], ["M9", 123, 118], ["M9", 123, 121.5], ["M9", 123, 125], ["M9", 123, 128.5], ["M9", 123, 132],
  ["M9", 127, 118], ["M9", 127, 121.5], ["M9", 127, 125], ["M9", 127, 128.5], ["M9", 127, 132], ["M9", 131, 118],
  ["M9", 131, 121.5], ["M9", 131, 125], ["M9", 131, 128.5], ["M9", 131, 132], ["M9", 119, 168], ["M9", 119, 171.5],
  ["M9", 119, 175], ["M9", 119, 178.5], ["M9", 119, 182], ["M9", 123, 168], ["M9", 123, 171.5], ["M9", 123, 175],
  ["M9", 123, 178.5], ["M9", 123, 182], ["M9", 127, 168], ["M9", 127, 171.5], ["M9", 127, 175], ["M9", 127, 178.5],
  ["M9", 127, 182], ["M9", 131, 168], ["M9", 131, 171.5], ["M9", 131, 175], ["M9", 131, 178.5], ["M9", 131, 182],
  ["M9", 119, 218], ["M9", 119, 221.5], ["M9", 119, 225], ["M9", 119, 228.5], ["M9", 119, 232], ["M9", 123, 218],
  ["M9", 123, 221.5], ["M9", 123, 225], ["M9", 123, 228.5], ["M9", 123, 232], ["M9", 127, 218], ["M9", 127, 221.5],
  ["M9", 127, 225], ["M9", 127, 228.5], ["M9", 127, 232], ["M9", 131, 218], ["M9", 131, 221.5], ["M9", 131, 225],
  ["M9", 131, 228.5], ["M9", 131, 232], ["M9", 119, 268], ["M9", 119, 271.5], ["M9", 119, 275], ["M9", 119, 278.5],
  ["M9", 119, 282], ["M9", 123, 268], ["M9", 123, 271.5], ["M9", 123, 275], ["M9", 123, 278.5], ["M9", 123, 282],
  ["M9", 127, 268], ["M9", 127, 271.5], ["M9", 127, 275], ["M9", 127, 278.5], ["M9", 127, 282], ["M9", 131, 268],
  ["M9", 131, 271.5], ["M9", 131, 275], ["M9", 131, 278.5], ["M9", 131, 282], ["M9", 119, 318], ["M9", 119, 321.5],
  ["M9", 119, 325], ["M9", 119, 328.5], ["M9", 119, 332], ["M9", 123, 318], ["M9", 123, 321.5], ["M9", 123, 325],
  ["M9", 123, 328.5], ["M9", 123, 332], ["M9", 127, 318], ["M9", 127, 321.5], ["M9", 127, 325], ["M9", 127, 328.5],
  ["M9", 127, 332], ["M9", 131, 318], ["M9", 131, 321.5], ["M9", 131, 325], ["M9", 131, 328.5], ["M9", 131, 332],
  ["M9", 169, 18], ["M9", 169, 21.5], ["M9", 169, 25], ["M9", 169, 28.5], ["M9", 169, 32], ["M9", 173, 18],
  ["M9", 173, 21.5], ["M9", 173, 25], ["M9", 173, 28.5], ["M9", 173, 32], ["M9", 177, 18], ["M9", 177, 21.5],
  ["M9", 177, 25], ["M9", 177, 28.5], ["M9", 177, 32], ["M9", 181, 18], ["M9", 181, 21.5], ["M9", 181, 25],
  ["M9", 181, 28.5], ["M9", 181, 32], ["M9", 169, 68], ["M9", 169, 71.5], ["M9", 169, 75], ["M9", 169, 78.5],
  ["M9", 169, 82], ["M9", 173, 68], ["M9", 173, 71.5], ["M9", 173, 75], ["M9", 173, 78.5], ["M9", 173, 82],
  ["M9", 177, 68], ["M9", 177, 71.5], ["M9", 177, 75], ["M9", 177, 78.5], ["M9", 177, 82], ["M9", 181, 68],
  ["M9", 181, 71.5], ["M9", 181, 75], ["M9", 181, 78.5], ["M9", 181, 82], ["M9", 169, 118], ["M9", 169, 121.5],
  ["M9", 169, 125], ["M9", 169, 128.5], ["M9", 169, 132], ["M9", 173, 118], ["M9", 173, 121.5], ["M9", 173, 125],
  ["M9", 173, 128.5], ["M9", 173, 132], ["M9", 177, 118], ["M9", 177, 121.5], ["M9", 177, 125], ["M9", 177, 128.5],
  ["M9", 177, 132], ["M9", 181, 118], ["M9", 181, 121.5], ["M9", 181, 125], ["M9", 181, 128.5], ["M9", 181, 132],
  ["M9", 169, 168], ["M9", 169, 171.5], ["M9", 169, 175], ["M9", 169, 178.5], ["M9", 169, 182], ["M9", 173, 168],
  ["M9", 173, 171.5], ["M9", 173, 175], ["M9", 173, 178.5], ["M9", 173, 182], ["M9", 177, 168], ["M9", 177, 171.5],
  ["M9", 177, 175], ["M9", 177, 178.5], ["M9", 177, 182], ["M9", 181, 168], ["M9", 181, 171.5], ["M9", 181, 175],
  ["M9", 181, 178.5], ["M9", 181, 182], ["M9", 169, 218], ["M9", 169, 221.5], ["M9", 169, 225], ["M9", 169, 228.5],
  ["M9", 169, 232], ["M9", 173, 218], ["M9", 173, 221.5], ["M9", 173, 225], ["M9", 173, 228.5], ["M9", 173, 232],
  ["M9", 177, 218], ["M9", 177, 221.5], ["M9", 177, 225], ["M9", 177, 228.5], ["M9", 177, 232], ["M9", 181, 218],
  ["M9", 181, 221.5], ["M9", 181, 225], ["M9", 181, 228.5], ["M9", 181, 232], ["M9", 169, 268], ["M9", 169, 271.5],
  ["M9", 169, 275], ["M9", 169, 278.5], ["M9", 169, 282], ["M9", 173, 268], ["M9", 173, 271.5], ["M9", 173, 275],
  ["M9", 173, 278.5], ["M9", 173, 282], ["M9", 177, 268], ["M9", 177, 271.5], ["M9", 177, 275], ["M9", 177, 278.5],
  ["M9", 177, 282], ["M9", 181, 268], ["M9", 181, 271.5], ["M9", 181, 275], ["M9", 181, 278.5], ["M9", 181, 282],
  ["M9", 169, 318], ["M9", 169, 321.5], ["M9", 169, 325], ["M9", 169, 328.5], ["M9", 169, 332], ["M9", 173, 318],
  ["M9", 173, 321.5], ["M9", 173, 325], ["M9", 173, 328.5], ["M9", 173, 332], ["M9", 177, 318], ["M9", 177, 321.5],
  ["M9", 177, 325], ["M9", 177, 328.5], ["M9", 177, 332], ["M9", 181, 318], ["M9", 181, 321.5], ["M9", 181, 325],
  ["M9", 181, 328.5], ["M9", 181, 332], ["M9", 219, 18], ["M9", 219, 21.5], ["M9", 219, 25], ["M9", 219, 28.5],
  ["M9", 219, 32], ["M9", 223, 18], ["M9", 223, 21.5], ["M9", 223, 25], ["M9", 223, 28.5], ["M9", 223, 32],
  ["M9", 227, 18], ["M9", 227, 21.5], ["M9", 227, 25], ["M9", 227, 28.5], ["M9", 227, 32], ["M9", 231, 18],
  ["M9", 231, 21.5], ["M9", 231, 25], ["M9", 231, 28.5], ["M9", 231, 32], ["M9", 219, 68], ["M9", 219, 71.5],
  ["M9", 219, 75], ["M9", 219, 78.5], ["M9", 219, 82], ["M9", 223, 68], ["M9", 223, 71.5], ["M9", 223, 75],
  ["M9", 223, 78.5], ["M9", 223, 82], ["M9", 227, 68], ["M9", 227, 71.5], ["M9", 227, 75], ["M9", 227, 78.5],
  ["M9", 227, 82], ["M9", 231, 68], ["M9", 231, 71.5], ["M9", 231, 75], ["M9", 231, 78.5], ["M9", 231, 82],
  ["M9", 219, 118], ["M9", 219, 121.5], ["M9", 219, 125], ["M9", 219, 128.5], ["M9", 219, 132], ["M9", 223, 118],
  ["M9", 223, 121.5], ["M9", 223, 125], ["M9", 223, 128.5], ["M9", 223, 132], ["M9", 227, 118], ["M9", 227, 121.5],
  ["M9", 227, 125], ["M9", 227, 128.5], ["M9", 227, 132], ["M9", 231, 118], ["M9", 231, 121.5], ["M9", 231, 125],
  ["M9", 231, 128.5], ["M9", 231, 132], ["M9", 219, 168], ["M9", 219, 171.5], ["M9", 219, 175], ["M9", 219, 178.5],
  ["M9", 219, 182], ["M9", 223, 168], ["M9", 223, 171.5], ["M9", 223, 175], ["M9", 223, 178.5], ["M9", 223, 182],
  ["M9", 227, 168], ["M9", 227, 171.5], ["M9", 227, 175], ["M9", 227, 178.5], ["M9", 227, 182], ["M9", 231, 168],
  ["M9", 231, 171.5], ["M9", 231, 175], ["M9", 231, 178.5], ["M9", 231, 182], ["M9", 219, 218], ["M9", 219, 221.5],
  ["M9", 219, 225], ["M9", 219, 228.5], ["M9", 219, 232], ["M9", 223, 218], ["M9", 223, 221.5], ["M9", 223, 225],
  ["M9", 223, 228.5], ["M9", 223, 232], ["M9", 227, 218], ["M9", 227, 221.5], ["M9", 227, 225], ["M9", 227, 228.5],
  ["M9", 227, 232], ["M9", 231, 218], ["M9", 231, 221.5], ["M9", 231, 225], ["M9", 231, 228.5], ["M9", 231, 232],
  ["M9", 219, 268], ["M9", 219, 271.5], ["M9", 219, 275], ["M9", 219, 278.5], ["M9", 219, 282], ["M9", 223, 268],
  ["M9", 223, 271.5], ["M9", 223, 275], ["M9", 223, 278.5], ["M9", 223, 282], ["M9", 227, 268], ["M9", 227, 271.5],
  ["M9", 227, 275], ["M9", 227, 278.5], ["M9", 227, 282], ["M9", 231, 268], ["M9", 231, 271.5], ["M9", 231, 275],
  ["M9", 231, 278.5], ["M9", 231, 282], ["M9", 219, 318], ["M9", 219, 321.5], ["M9", 219, 325], ["M9", 219, 328.5],
  ["M9", 219, 332], ["M9", 223, 318], ["M9", 223, 321.5], ["M9", 223, 325], ["M9", 223, 328.5], ["M9", 223, 332],
  ["M9", 227, 318], ["M9", 227, 321.5], ["M9", 227, 325], ["M9", 227, 328.5], ["M9", 227, 332], ["M9", 231, 318],
  ["M9", 231, 321.5], ["M9", 231, 325], ["M9", 231, 328.5], ["M9", 231, 332], ["M9", 269, 18], ["M9", 269, 21.5],
  ["M9", 269, 25], ["M9", 269, 28.5], ["M9", 269, 32], ["M9", 273, 18], ["M9", 273, 21.5], ["M9", 273, 25],
  ["M9", 273, 28.5], ["M9", 273, 32], ["M9", 277, 18], ["M9", 277, 21.5], ["M9", 277, 25], ["M9", 277, 28.5],
  ["M9", 277, 32], ["M9", 281, 18], ["M9", 281, 21.5], ["M9", 281, 25], ["M9", 281, 28.5], ["M9", 281, 32],
  ["M9", 269, 68], ["M9", 269, 71.5], ["M9", 269, 75], ["M9", 269, 78.5], ["M9", 269, 82], ["M9", 273, 68],
  ["M9", 273, 71.5], ["M9", 273, 75], ["M9", 273, 78.5], ["M9", 273, 82], ["M9", 277, 68], ["M9", 277, 71.5],
  ["M9", 277, 75], ["M9", 277, 78.5], ["M9", 277, 82], ["M9", 281, 68], ["M9", 281, 71.5], ["M9", 281, 75],
  ["M9", 281, 78.5], ["M9", 281, 82], ["M9", 269, 118], ["M9", 269, 121.5], ["M9", 269, 125], ["M9", 269, 128.5],
  ["M9", 269, 132], ["M9", 273, 118], ["M9", 273, 121.5], ["M9", 273, 125], ["M9", 273, 128.5], ["M9", 273, 132],
  ["M9", 277, 118], ["M9", 277, 121.5], ["M9", 277, 125], ["M9", 277, 128.5], ["M9", 277, 132], ["M9", 281, 118],
  ["M9", 281, 121.5], ["M9", 281, 125], ["M9", 281, 128.5], ["M9", 281, 132], ["M9", 269, 168], ["M9", 269, 171.5],
  ["M9", 269, 175], ["M9", 269, 178.5], ["M9", 269, 182], ["M9", 273, 168], ["M9", 273, 171.5], ["M9", 273, 175],
  ["M9", 273, 178.5], ["M9", 273, 182], ["M9", 277, 168], ["M9", 277, 171.5], ["M9", 277, 175], ["M9", 277, 178.5],
  ["M9", 277, 182], ["M9", 281, 168], ["M9", 281, 171.5], ["M9", 281, 175], ["M9", 281, 178.5], ["M9", 281, 182],
  ["M9", 269, 218], ["M9", 269, 221.5], ["M9", 269, 225], ["M9", 269, 228.5], ["M9", 269, 232], ["M9", 273, 218],
  ["M9", 273, 221.5], ["M9", 273, 225], ["M9", 273, 228.5], ["M9", 273, 232], ["M9", 277, 218], ["M9", 277, 221.5],
  ["M9", 277, 225], ["M9", 277, 228.5], ["M9", 277, 232], ["M9", 281, 218], ["M9", 281, 221.5], ["M9", 281, 225],
  ["M9", 281, 228.5], ["M9", 281, 232], ["M9", 269, 268], ["M9", 269, 271.5], ["M9", 269, 275], ["M9", 269, 278.5],
  ["M9", 269, 282], ["M9", 273, 268], ["M9", 273, 271.5], ["M9", 273, 275], ["M9", 273, 278.5], ["M9", 273, 282],
  ["M9", 277, 268], ["M9", 277, 271.5], ["M9", 277, 275], ["M9", 277, 278.5], ["M9", 277, 282], ["M9", 281, 268],
  ["M9", 281, 271.5], ["M9", 281, 275], ["M9", 281, 278.5], ["M9", 281, 282], ["M9", 269, 318], ["M9", 269, 321.5],
  ["M9", 269, 325], ["M9", 269, 328.5], ["M9", 269, 332], ["M9", 273, 318], ["M9", 273, 321.5], ["M9", 273, 325],
  ["M9", 273, 328.5], ["M9", 273, 332], ["M9", 277, 318], ["M9", 277, 321.5], ["M9", 277, 325], ["M9", 277, 328.5],
  ["M9", 277, 332], ["M9", 281, 318], ["M9", 281, 321.5], ["M9", 281, 325], ["M9", 281, 328.5], ["M9", 281, 332],
  ["M9", 319, 18], ["M9", 319, 21.5], ["M9", 319, 25], ["M9", 319, 28.5], ["M9", 319, 32], ["M9", 323, 18],
  ["M9", 323, 21.5], ["M9", 323, 25], ["M9", 323, 28.5], ["M9", 323, 32], ["M9", 327, 18], ["M9", 327, 21.5],
  ["M9", 327, 25], ["M9", 327, 28.5], ["M9", 327, 32], ["M9", 331, 18], ["M9", 331, 21.5], ["M9", 331, 25],
  ["M9", 331, 28.5], ["M9", 331, 32], ["M9", 319, 68], ["M9", 319, 71.5], ["M9", 319, 75], ["M9", 319, 78.5],
  ["M9", 319, 82], ["M9", 323, 68], ["M9", 323, 71.5], ["M9", 323, 75], ["M9", 323, 78.5], ["M9", 323, 82],
  ["M9", 327, 68], ["M9", 327, 71.5], ["M9", 327, 75], ["M9", 327, 78.5], ["M9", 327, 82], ["M9", 331, 68],
  ["M9", 331, 71.5], ["M9", 331, 75], ["M9", 331, 78.5], ["M9", 331, 82], ["M9", 319, 118], ["M9", 319, 121.5],
  ["M9", 319, 125], ["M9", 319, 128.5], ["M9", 319, 132], ["M9", 323, 118], ["M9", 323, 121.5], ["M9", 323, 125],
  ["M9", 323, 128.5], ["M9", 323, 132], ["M9", 327, 118], ["M9", 327, 121.5], ["M9", 327, 125], ["M9", 327, 128.5],
  ["M9", 327, 132], ["M9", 331, 118], ["M9", 331, 121.5], ["M9", 331, 125], ["M9", 331, 128.5], ["M9", 331, 132],
  ["M9", 319, 168], ["M9", 319, 171.5], ["M9", 319, 175], ["M9", 319, 178.5], ["M9", 319, 182], ["M9", 323, 168],
  ["M9", 323, 171.5], ["M9", 323, 175], ["M9", 323, 178.5], ["M9", 323, 182], ["M9", 327, 168], ["M9", 327, 171.5],
  ["M9", 327, 175], ["M9", 327, 178.5], ["M9", 327, 182], ["M9", 331, 168], ["M9", 331, 171.5], ["M9", 331, 175],
  ["M9", 331, 178.5], ["M9", 331, 182], ["M9", 369, 18], ["M9", 369, 21.5], ["M9", 369, 25], ["M9", 369, 28.5],
  ["M9", 369, 32], ["M9", 373, 18], ["M9", 373, 21.5], ["M9", 373, 25], ["M9", 373, 28.5], ["M9", 373, 32],
  ["M9", 377, 18], ["M9", 377, 21.5], ["M9", 377, 25], ["M9", 377, 28.5], ["M9", 377, 32], ["M9", 381, 18],
  ["M9", 381, 21.5], ["M9", 381, 25], ["M9", 381, 28.5], ["M9", 381, 32], ["M9", 369, 68], ["M9", 369, 71.5],
  ["M9", 369, 75], ["M9", 369, 78.5], ["M9", 369, 82], ["M9", 373, 68], ["M9", 373, 71.5], ["M9", 373, 75],
  ["M9", 373, 78.5], ["M9", 373, 82], ["M9", 377, 68], ["M9", 377, 71.5], ["M9", 377, 75], ["M9", 377, 78.5],
  ["M9", 377, 82], ["M9", 381, 68], ["M9", 381, 71.5], ["M9", 381, 75], ["M9", 381, 78.5], ["M9", 381, 82],
  ["M9", 369, 118], ["M9", 369, 121.5], ["M9", 369, 125], ["M9", 369, 128.5], ["M9", 369, 132], ["M9", 373, 118],
  ["M9", 373, 121.5], ["M9", 373, 125], ["M9", 373, 128.5], ["M9", 373, 132], ["M9", 377, 118], ["M9", 377, 121.5],
  ["M9", 377, 125], ["M9", 377, 128.5], ["M9", 377, 132], ["M9", 381, 118], ["M9", 381, 121.5], ["M9", 381, 125],
  ["M9", 381, 128.5], ["M9", 381, 132], ["M9", 369, 168], ["M9", 369, 171.5], ["M9", 369, 175], ["M9", 369, 178.5],
  ["M9", 369, 182], ["M9", 373, 168], ["M9", 373, 171.5], ["M9", 373, 175], ["M9", 373, 178.5], ["M9", 373, 182],
  ["M9", 377, 168], ["M9", 377, 171.5], ["M9", 377, 175], ["M9", 377, 178.5], ["M9", 377, 182], ["M9", 381, 168],
  ["M9", 381, 171.5], ["M9", 381, 175], ["M9", 381, 178.5], ["M9", 381, 182], ["M9", 419, 18], ["M9", 419, 21.5],
  ["M9", 419, 25], ["M9", 419, 28.5], ["M9", 419, 32], ["M9", 423, 18], ["M9", 423, 21.5], ["M9", 423, 25],
  ["M9", 423, 28.5], ["M9", 423, 32], ["M9", 427, 18], ["M9", 427, 21.5], ["M9", 427, 25], ["M9", 427, 28.5],
  ["M9", 427, 32], ["M9", 431, 18], ["M9", 431, 21.5], ["M9", 431, 25], ["M9", 431, 28.5], ["M9", 431, 32],
  ["M9", 419, 68], ["M9", 419, 71.5], ["M9", 419, 75], ["M9", 419, 78.5], ["M9", 419, 82], ["M9", 423, 68],
  ["M9", 423, 71.5], ["M9", 423, 75], ["M9", 423, 78.5], ["M9", 423, 82], ["M9", 427, 68], ["M9", 427, 71.5],
  ["M9", 427, 75], ["M9", 427, 78.5], ["M9", 427, 82], ["M9", 431, 68], ["M9", 431, 71.5], ["M9", 431, 75],
  ["M9", 431, 78.5], ["M9", 431, 82], ["M9", 419, 118], ["M9", 419, 121.5], ["M9", 419, 125], ["M9", 419, 128.5],
  ["M9", 419, 132], ["M9", 423, 118], ["M9", 423, 121.5], ["M9", 423, 125], ["M9", 423, 128.5], ["M9", 423, 132],
  ["M9", 427, 118], ["M9", 427, 121.5], ["M9", 427, 125], ["M9", 427, 128.5], ["M9", 427, 132], ["M9", 431, 118],
  ["M9", 431, 121.5], ["M9", 431, 125], ["M9", 431, 128.5], ["M9", 431, 132], ["M9", 419, 168], ["M9", 419, 171.5],
  ["M9", 419, 175], ["M9", 419, 178.5], ["M9", 419, 182], ["M9", 423, 168], ["M9", 423, 171.5], ["M9", 423, 175],
  ["M9", 423, 178.5], ["M9", 423, 182], ["M9", 427, 168], ["M9", 427, 171.5], ["M9", 427, 175], ["M9", 427, 178.5],
  ["M9", 427, 182], ["M9", 431, 168], ["M9", 431, 171.5], ["M9", 431, 175], ["M9", 431, 178.5], ["M9", 431, 182],
  ["M9", 469, 18], ["M9", 469, 21.5], ["M9", 469, 25], ["M9", 469, 28.5], ["M9", 469, 32], ["M9", 473, 18],
  ["M9", 473, 21.5], ["M9", 473, 25], ["M9", 473, 28.5], ["M9", 473, 32], ["M9", 477, 18], ["M9", 477, 21.5],
  ["M9", 477, 25], ["M9", 477, 28.5], ["M9", 477, 32], ["M9", 481, 18], ["M9", 481, 21.5], ["M9", 481, 25],
  ["M9", 481, 28.5], ["M9", 481, 32], ["M9", 469, 68], ["M9", 469, 71.5], ["M9", 469, 75], ["M9", 469, 78.5],
  ["M9", 469, 82], ["M9", 473, 68], ["M9", 473, 71.5], ["M9", 473, 75], ["M9", 473, 78.5], ["M9", 473, 82],
  ["M9", 477, 68], ["M9", 477, 71.5], ["M9", 477, 75], ["M9", 477, 78.5], ["M9", 477, 82], ["M9", 481, 68],
  ["M9", 481, 71.5], ["M9", 481, 75], ["M9", 481, 78.5], ["M9", 481, 82], ["M9", 469, 118], ["M9", 469, 121.5],
  ["M9", 469, 125], ["M9", 469, 128.5], ["M9", 469, 132], ["M9", 473, 118], ["M9", 473, 121.5], ["M9", 473, 125],
  ["M9", 473, 128.5], ["M9", 473, 132], ["M9", 477, 118], ["M9", 477, 121.5], ["M9", 477, 125], ["M9", 477, 128.5],
  ["M9", 477, 132], ["M9", 481, 118], ["M9", 481, 121.5], ["M9", 481, 125], ["M9", 481, 128.5], ["M9", 481, 132],
  ["M9", 469, 168], ["M9", 469, 171.5], ["M9", 469, 175], ["M9", 469, 178.5], ["M9", 469, 182], ["M9", 473, 168],
  ["M9", 473, 171.5], ["M9", 473, 175], ["M9", 473, 178.5], ["M9", 473, 182], ["M9", 477, 168], ["M9", 477, 171.5],
  ["M9", 477, 175], ["M9", 477, 178.5], ["M9", 477, 182], ["M9", 481, 168], ["M9", 481, 171.5], ["M9", 481, 175],
  ["M9", 481, 178.5], ["M9", 481, 182],
]
sources.VSS = [
  ["M9", 44, 43], ["M9", 44, 46.5], ["M9", 44, 50], ["M9", 44, 53.5], ["M9", 44, 57], ["M9", 48, 43],
  ["M9", 48, 46.5], ["M9", 48, 50], ["M9", 48, 53.5], ["M9", 48, 57], ["M9", 52, 43], ["M9", 52, 46.5],
  ["M9", 52, 50], ["M9", 52, 53.5], ["M9", 52, 57], ["M9", 56, 43], ["M9", 56, 46.5], ["M9", 56, 50],
  ["M9", 56, 53.5], ["M9", 56, 57], ["M9", 44, 93], ["M9", 44, 96.5], ["M9", 44, 100], ["M9", 44, 103.5],
  ["M9", 44, 107], ["M9", 48, 93], ["M9", 48, 96.5], ["M9", 48, 100], ["M9", 48, 103.5], ["M9", 48, 107],
  ["M9", 52, 93], ["M9", 52, 96.5], ["M9", 52, 100], ["M9", 52, 103.5], ["M9", 52, 107], ["M9", 56, 93],
  ["M9", 56, 96.5], ["M9", 56, 100], ["M9", 56, 103.5], ["M9", 56, 107], ["M9", 44, 143], ["M9", 44, 146.5],
  ["M9", 44, 150], ["M9", 44, 153.5], ["M9", 44, 157], ["M9", 48, 143], ["M9", 48, 146.5], ["M9", 48, 150],
  ["M9", 48, 153.5], ["M9", 48, 157], ["M9", 52, 143], ["M9", 52, 146.5], ["M9", 52, 150], ["M9", 52, 153.5],
  ["M9", 52, 157], ["M9", 56, 143], ["M9", 56, 146.5], ["M9", 56, 150], ["M9", 56, 153.5], ["M9", 56, 157],
  ["M9", 44, 193], ["M9", 44, 196.5], ["M9", 44, 200], ["M9", 44, 203.5], ["M9", 44, 207], ["M9", 48, 193],
  ["M9", 48, 196.5], ["M9", 48, 200], ["M9", 48, 203.5], ["M9", 48, 207], ["M9", 52, 193], ["M9", 52, 196.5],
  ["M9", 52, 200], ["M9", 52, 203.5], ["M9", 52, 207], ["M9", 56, 193], ["M9", 56, 196.5], ["M9", 56, 200],
  ["M9", 56, 203.5], ["M9", 56, 207], ["M9", 44, 243], ["M9", 44, 246.5], ["M9", 44, 250], ["M9", 44, 253.5],
  ["M9", 44, 257], ["M9", 48, 243], ["M9", 48, 246.5], ["M9", 48, 250], ["M9", 48, 253.5], ["M9", 48, 257],
  ["M9", 52, 243], ["M9", 52, 246.5], ["M9", 52, 250], ["M9", 52, 253.5], ["M9", 52, 257], ["M9", 56, 243],
  ["M9", 56, 246.5], ["M9", 56, 250], ["M9", 56, 253.5], ["M9", 56, 257], ["M9", 44, 293], ["M9", 44, 296.5],
  ["M9", 44, 300], ["M9", 44, 303.5], ["M9", 44, 307], ["M9", 48, 293], ["M9", 48, 296.5], ["M9", 48, 300],
  ["M9", 48, 303.5], ["M9", 48, 307], ["M9", 52, 293], ["M9", 52, 296.5], ["M9", 52, 300], ["M9", 52, 303.5],
  ["M9", 52, 307], ["M9", 56, 293], ["M9", 56, 296.5], ["M9", 56, 300], ["M9", 56, 303.5], ["M9", 56, 307],
  ["M9", 94, 43], ["M9", 94, 46.5], ["M9", 94, 50], ["M9", 94, 53.5], ["M9", 94, 57], ["M9", 98, 43],
  ["M9", 98, 46.5], ["M9", 98, 50], ["M9", 98, 53.5], ["M9", 98, 57], ["M9", 102, 43], ["M9", 102, 46.5],
  ["M9", 102, 50], ["M9", 102, 53.5], ["M9", 102, 57], ["M9", 106, 43], ["M9", 106, 46.5], ["M9", 106, 50],
  ["M9", 106, 53.5], ["M9", 106, 57], ["M9", 94, 93], ["M9", 94, 96.5], ["M9", 94, 100], ["M9", 94, 103.5],
  ["M9", 94, 107], ["M9", 98, 93], ["M9", 98, 96.5], ["M9", 98, 100], ["M9", 98, 103.5], ["M9", 98, 107],
  ["M9", 102, 93], ["M9", 102, 96.5], ["M9", 102, 100], ["M9", 102, 103.5], ["M9", 102, 107], ["M9", 106, 93],
  ["M9", 106, 96.5], ["M9", 106, 100], ["M9", 106, 103.5], ["M9", 106, 107], ["M9", 94, 143], ["M9", 94, 146.5],
  ["M9", 94, 150], ["M9", 94, 153.5], ["M9", 94, 157], ["M9", 98, 143], ["M9", 98, 146.5], ["M9", 98, 150],
  ["M9", 98, 153.5], ["M9", 98, 157], ["M9", 102, 143], ["M9", 102, 146.5], ["M9", 102, 150], ["M9", 102, 153.5],
  ["M9", 102, 157], ["M9", 106, 143], ["M9", 106, 146.5], ["M9", 106, 150], ["M9", 106, 153.5], ["M9", 106, 157],
  ["M9", 94, 193], ["M9", 94, 196.5], ["M9", 94, 200], ["M9", 94, 203.5], ["M9", 94, 207], ["M9", 98, 193],
  ["M9", 98, 196.5], ["M9", 98, 200], ["M9", 98, 203.5], ["M9", 98, 207], ["M9", 102, 193], ["M9", 102, 196.5],
  ["M9", 102, 200], ["M9", 102, 203.5], ["M9", 102, 207], ["M9", 106, 193], ["M9", 106, 196.5], ["M9", 106, 200],
  ["M9", 106, 203.5], ["M9", 106, 207], ["M9", 94, 243], ["M9", 94, 246.5], ["M9", 94, 250], ["M9", 94, 253.5],
  ["M9", 94, 257], ["M9", 98, 243], ["M9", 98, 246.5], ["M9", 98, 250], ["M9", 98, 253.5], ["M9", 98, 257],
  ["M9", 102, 243], ["M9", 102, 246.5], ["M9", 102, 250], ["M9", 102, 253.5], ["M9", 102, 257], ["M9", 106, 243],
  ["M9", 106, 246.5], ["M9", 106, 250], ["M9", 106, 253.5], ["M9", 106, 257], ["M9", 94, 293], ["M9", 94, 296.5],
  ["M9", 94, 300], ["M9", 94, 303.5], ["M9", 94, 307], ["M9", 98, 293], ["M9", 98, 296.5], ["M9", 98, 300],
  ["M9", 98, 303.5], ["M9", 98, 307], ["M9", 102, 293], ["M9", 102, 296.5], ["M9", 102, 300], ["M9", 102, 303.5],
  ["M9", 102, 307], ["M9", 106, 293], ["M9", 106, 296.5], ["M9", 106, 300], ["M9", 106, 303.5], ["M9", 106, 307],
  ["M9", 144, 43], ["M9", 144, 46.5], ["M9", 144, 50], ["M9", 144, 53.5], ["M9", 144, 57], ["M9", 148, 43],
  ["M9", 148, 46.5], ["M9", 148, 50], ["M9", 148, 53.5], ["M9", 148, 57], ["M9", 152, 43], ["M9", 152, 46.5],
  ["M9", 152, 50], ["M9", 152, 53.5], ["M9", 152, 57], ["M9", 156, 43], ["M9", 156, 46.5], ["M9", 156, 50],
  ["M9", 156, 53.5], ["M9", 156, 57], ["M9", 144, 93], ["M9", 144, 96.5], ["M9", 144, 100], ["M9", 144, 103.5],
  ["M9", 144, 107], ["M9", 148, 93], ["M9", 148, 96.5], ["M9", 148, 100], ["M9", 148, 103.5], ["M9", 148, 107],
  ["M9", 152, 93], ["M9", 152, 96.5], ["M9", 152, 100], ["M9", 152, 103.5], ["M9", 152, 107], ["M9", 156, 93],
  ["M9", 156, 96.5], ["M9", 156, 100], ["M9", 156, 103.5], ["M9", 156, 107], ["M9", 144, 143], ["M9", 144, 146.5],
  ["M9", 144, 150], ["M9", 144, 153.5], ["M9", 144, 157], ["M9", 148, 143], ["M9", 148, 146.5], ["M9", 148, 150],
  ["M9", 148, 153.5], ["M9", 148, 157], ["M9", 152, 143], ["M9", 152, 146.5], ["M9", 152, 150], ["M9", 152, 153.5],
  ["M9", 152, 157], ["M9", 156, 143], ["M9", 156, 146.5], ["M9", 156, 150], ["M9", 156, 153.5], ["M9", 156, 157],
  ["M9", 144, 193], ["M9", 144, 196.5], ["M9", 144, 200], ["M9", 144, 203.5], ["M9", 144, 207], ["M9", 148, 193],
  ["M9", 148, 196.5], ["M9", 148, 200], ["M9", 148, 203.5], ["M9", 148, 207], ["M9", 152, 193], ["M9", 152, 196.5],
  ["M9", 152, 200], ["M9", 152, 203.5], ["M9", 152, 207], ["M9", 156, 193], ["M9", 156, 196.5], ["M9", 156, 200],
  ["M9", 156, 203.5], ["M9", 156, 207], ["M9", 144, 243], ["M9", 144, 246.5], ["M9", 144, 250], ["M9", 144, 253.5],
  ["M9", 144, 257], ["M9", 148, 243], ["M9", 148, 246.5], ["M9", 148, 250], ["M9", 148, 253.5], ["M9", 148, 257],
  ["M9", 152, 243], ["M9", 152, 246.5], ["M9", 152, 250], ["M9", 152, 253.5], ["M9", 152, 257], ["M9", 156, 243],
  ["M9", 156, 246.5], ["M9", 156, 250], ["M9", 156, 253.5], ["M9", 156, 257], ["M9", 144, 293], ["M9", 144, 296.5],
  ["M9", 144, 300], ["M9", 144, 303.5], ["M9", 144, 307], ["M9", 148, 293], ["M9", 148, 296.5], ["M9", 148, 300],
  ["M9", 148, 303.5], ["M9", 148, 307], ["M9", 152, 293], ["M9", 152, 296.5], ["M9", 152, 300], ["M9", 152, 303.5],
  ["M9", 152, 307], ["M9", 156, 293], ["M9", 156, 296.5], ["M9", 156, 300], ["M9", 156, 303.5], ["M9", 156, 307],
  ["M9", 194, 43], ["M9", 194, 46.5], ["M9", 194, 50], ["M9", 194, 53.5], ["M9", 194, 57], ["M9", 198, 43],
  ["M9", 198, 46.5], ["M9", 198, 50], ["M9", 198, 53.5], ["M9", 198, 57], ["M9", 202, 43], ["M9", 202, 46.5],
  ["M9", 202, 50], ["M9", 202, 53.5], ["M9", 202, 57], ["M9", 206, 43], ["M9", 206, 46.5], ["M9", 206, 50],
  ["M9", 206, 53.5], ["M9", 206, 57], ["M9", 194, 93], ["M9", 194, 96.5], ["M9", 194, 100], ["M9", 194, 103.5],
  ["M9", 194, 107], ["M9", 198, 93], ["M9", 198, 96.5], ["M9", 198, 100], ["M9", 198, 103.5], ["M9", 198, 107],
  ["M9", 202, 93], ["M9", 202, 96.5], ["M9", 202, 100], ["M9", 202, 103.5], ["M9", 202, 107], ["M9", 206, 93],
  ["M9", 206, 96.5], ["M9", 206, 100], ["M9", 206, 103.5], ["M9", 206, 107], ["M9", 194, 143], ["M9", 194, 146.5],
  ["M9", 194, 150], ["M9", 194, 153.5], ["M9", 194, 157], ["M9", 198, 143], ["M9", 198, 146.5], ["M9", 198, 150],
  ["M9", 198, 153.5], ["M9", 198, 157], ["M9", 202, 143], ["M9", 202, 146.5], ["M9", 202, 150], ["M9", 202, 153.5],
  ["M9", 202, 157], ["M9", 206, 143], ["M9", 206, 146.5], ["M9", 206, 150], ["M9", 206, 153.5], ["M9", 206, 157],
  ["M9", 194, 193], ["M9", 194, 196.5], ["M9", 194, 200], ["M9", 194, 203.5], ["M9", 194, 207], ["M9", 198, 193],
  ["M9", 198, 196.5], ["M9", 198, 200], ["M9", 198, 203.5], ["M9", 198, 207], ["M9", 202, 193], ["M9", 202, 196.5],
  ["M9", 202, 200], ["M9", 202, 203.5], ["M9", 202, 207], ["M9", 206, 193], ["M9", 206, 196.5], ["M9", 206, 200],
  ["M9", 206, 203.5], ["M9", 206, 207], ["M9", 194, 243], ["M9", 194, 246.5], ["M9", 194, 250], ["M9", 194, 253.5],
  ["M9", 194, 257], ["M9", 198, 243], ["M9", 198, 246.5], ["M9", 198, 250], ["M9", 198, 253.5], ["M9", 198, 257],
  ["M9", 202, 243], ["M9", 202, 246.5], ["M9", 202, 250], ["M9", 202, 253.5], ["M9", 202, 257], ["M9", 206, 243],
  ["M9", 206, 246.5], ["M9", 206, 250], ["M9", 206, 253.5], ["M9", 206, 257], ["M9", 194, 293], ["M9", 194, 296.5],
  ["M9", 194, 300], ["M9", 194, 303.5], ["M9", 194, 307], ["M9", 198, 293], ["M9", 198, 296.5], ["M9", 198, 300],
  ["M9", 198, 303.5], ["M9", 198, 307], ["M9", 202, 293], ["M9", 202, 296.5], ["M9", 202, 300], ["M9", 202, 303.5],
  ["M9", 202, 307], ["M9", 206, 293], ["M9", 206, 296.5], ["M9", 206, 300], ["M9", 206, 303.5], ["M9", 206, 307],
  ["M9", 244, 43], ["M9", 244, 46.5], ["M9", 244, 50], ["M9", 244, 53.5], ["M9", 244, 57], ["M9", 248, 43],
  ["M9", 248, 46.5], ["M9", 248, 50], ["M9", 248, 53.5], ["M9", 248, 57], ["M9", 252, 43], ["M9", 252, 46.5],
  ["M9", 252, 50], ["M9", 252, 53.5], ["M9", 252, 57], ["M9", 256, 43], ["M9", 256, 46.5], ["M9", 256, 50],
  ["M9", 256, 53.5], ["M9", 256, 57], ["M9", 244, 93], ["M9", 244, 96.5], ["M9", 244, 100], ["M9", 244, 103.5],
  ["M9", 244, 107], ["M9", 248, 93], ["M9", 248, 96.5], ["M9", 248, 100], ["M9", 248, 103.5], ["M9", 248, 107],
  ["M9", 252, 93], ["M9", 252, 96.5], ["M9", 252, 100], ["M9", 252, 103.5], ["M9", 252, 107], ["M9", 256, 93],
  ["M9", 256, 96.5], ["M9", 256, 100], ["M9", 256, 103.5], ["M9", 256, 107], ["M9", 244, 143], ["M9", 244, 146.5],
  ["M9", 244, 150], ["M9", 244, 153.5], ["M9", 244, 157], ["M9", 248, 143], ["M9", 248, 146.5], ["M9", 248, 150],
  ["M9", 248, 153.5], ["M9", 248, 157], ["M9", 252, 143], ["M9", 252, 146.5], ["M9", 252, 150], ["M9", 252, 153.5],
  ["M9", 252, 157], ["M9", 256, 143], ["M9", 256, 146.5], ["M9", 256, 150], ["M9", 256, 153.5], ["M9", 256, 157],
  ["M9", 244, 193], ["M9", 244, 196.5], ["M9", 244, 200], ["M9", 244, 203.5], ["M9", 244, 207], ["M9", 248, 193],
  ["M9", 248, 196.5], ["M9", 248, 200], ["M9", 248, 203.5], ["M9", 248, 207], ["M9", 252, 193], ["M9", 252, 196.5],
  ["M9", 252, 200], ["M9", 252, 203.5], ["M9", 252, 207], ["M9", 256, 193], ["M9", 256, 196.5], ["M9", 256, 200],
  ["M9", 256, 203.5], ["M9", 256, 207], ["M9", 244, 243], ["M9", 244, 246.5], ["M9", 244, 250], ["M9", 244, 253.5],
  ["M9", 244, 257], ["M9", 248, 243], ["M9", 248, 246.5], ["M9", 248, 250], ["M9", 248, 253.5], ["M9", 248, 257],
  ["M9", 252, 243], ["M9", 252, 246.5], ["M9", 252, 250], ["M9", 252, 253.5], ["M9", 252, 257], ["M9", 256, 243],
  ["M9", 256, 246.5], ["M9", 256, 250], ["M9", 256, 253.5], ["M9", 256, 257], ["M9", 244, 293], ["M9", 244, 296.5],
  ["M9", 244, 300], ["M9", 244, 303.5], ["M9", 244, 307], ["M9", 248, 293], ["M9", 248, 296.5], ["M9", 248, 300],
  ["M9", 248, 303.5], ["M9", 248, 307], ["M9", 252, 293], ["M9", 252, 296.5], ["M9", 252, 300], ["M9", 252, 303.5],
  ["M9", 252, 307], ["M9", 256, 293], ["M9", 256, 296.5], ["M9", 256, 300], ["M9", 256, 303.5], ["M9", 256, 307],
  ["M9", 294, 43], ["M9", 294, 46.5], ["M9", 294, 50], ["M9", 294, 53.5], ["M9", 294, 57], ["M9", 298, 43],
  ["M9", 298, 46.5], ["M9", 298, 50], ["M9", 298, 53.5], ["M9", 298, 57], ["M9", 302, 43], ["M9", 302, 46.5],
  ["M9", 302, 50], ["M9", 302, 53.5], ["M9", 302, 57], ["M9", 306, 43], ["M9", 306, 46.5], ["M9", 306, 50],
  ["M9", 306, 53.5], ["M9", 306, 57], ["M9", 294, 93], ["M9", 294, 96.5], ["M9", 294, 100], ["M9", 294, 103.5],
  ["M9", 294, 107], ["M9", 298, 93], ["M9", 298, 96.5], ["M9", 298, 100], ["M9", 298, 103.5], ["M9", 298, 107],
  ["M9", 302, 93], ["M9", 302, 96.5], ["M9", 302, 100], ["M9", 302, 103.5], ["M9", 302, 107], ["M9", 306, 93],
  ["M9", 306, 96.5], ["M9", 306, 100], ["M9", 306, 103.5], ["M9", 306, 107], ["M9", 294, 143], ["M9", 294, 146.5],
  ["M9", 294, 150], ["M9", 294, 153.5], ["M9", 294, 157], ["M9", 298, 143], ["M9", 298, 146.5], ["M9", 298, 150],
  ["M9", 298, 153.5], ["M9", 298, 157], ["M9", 302, 143], ["M9", 302, 146.5], ["M9", 302, 150], ["M9", 302, 153.5],
  ["M9", 302, 157], ["M9", 306, 143], ["M9", 306, 146.5], ["M9", 306, 150], ["M9", 306, 153.5], ["M9", 306, 157],
  ["M9", 294, 193], ["M9", 294, 196.5], ["M9", 294, 200], ["M9", 294, 203.5], ["M9", 294, 207], ["M9", 298, 193],
  ["M9", 298, 196.5], ["M9", 298, 200], ["M9", 298, 203.5], ["M9", 298, 207], ["M9", 302, 193], ["M9", 302, 196.5],
  ["M9", 302, 200], ["M9", 302, 203.5], ["M9", 302, 207], ["M9", 306, 193], ["M9", 306, 196.5], ["M9", 306, 200],
  ["M9", 306, 203.5], ["M9", 306, 207], ["M9", 344, 43], ["M9", 344, 46.5], ["M9", 344, 50], ["M9", 344, 53.5],
  ["M9", 344, 57], ["M9", 348, 43], ["M9", 348, 46.5], ["M9", 348, 50], ["M9", 348, 53.5], ["M9", 348, 57],
  ["M9", 352, 43], ["M9", 352, 46.5], ["M9", 352, 50], ["M9", 352, 53.5], ["M9", 352, 57], ["M9", 356, 43],
  ["M9", 356, 46.5], ["M9", 356, 50], ["M9", 356, 53.5], ["M9", 356, 57], ["M9", 344, 93], ["M9", 344, 96.5],
  ["M9", 344, 100], ["M9", 344, 103.5], ["M9", 344, 107], ["M9", 348, 93], ["M9", 348, 96.5], ["M9", 348, 100],
  ["M9", 348, 103.5], ["M9", 348, 107], ["M9", 352, 93], ["M9", 352, 96.5], ["M9", 352, 100], ["M9", 352, 103.5],
  ["M9", 352, 107], ["M9", 356, 93], ["M9", 356, 96.5], ["M9", 356, 100], ["M9", 356, 103.5], ["M9", 356, 107],
  ["M9", 344, 143], ["M9", 344, 146.5], ["M9", 344, 150], ["M9", 344, 153.5], ["M9", 344, 157], ["M9", 348, 143],
  ["M9", 348, 146.5], ["M9", 348, 150], ["M9", 348, 153.5], ["M9", 348, 157], ["M9", 352, 143], ["M9", 352, 146.5],
  ["M9", 352, 150], ["M9", 352, 153.5], ["M9", 352, 157], ["M9", 356, 143], ["M9", 356, 146.5], ["M9", 356, 150],
  ["M9", 356, 153.5], ["M9", 356, 157], ["M9", 344, 193], ["M9", 344, 196.5], ["M9", 344, 200], ["M9", 344, 203.5],
  ["M9", 344, 207], ["M9", 348, 193], ["M9", 348, 196.5], ["M9", 348, 200], ["M9", 348, 203.5], ["M9", 348, 207],
  ["M9", 352, 193], ["M9", 352, 196.5], ["M9", 352, 200], ["M9", 352, 203.5], ["M9", 352, 207], ["M9", 356, 193],
  ["M9", 356, 196.5], ["M9", 356, 200], ["M9", 356, 203.5], ["M9", 356, 207], ["M9", 394, 43], ["M9", 394, 46.5],
  ["M9", 394, 50], ["M9", 394, 53.5], ["M9", 394, 57], ["M9", 398, 43], ["M9", 398, 46.5], ["M9", 398, 50],
  ["M9", 398, 53.5], ["M9", 398, 57], ["M9", 402, 43], ["M9", 402, 46.5], ["M9", 402, 50], ["M9", 402, 53.5],
  ["M9", 402, 57], ["M9", 406, 43], ["M9", 406, 46.5], ["M9", 406, 50], ["M9", 406, 53.5], ["M9", 406, 57],
  ["M9", 394, 93], ["M9", 394, 96.5], ["M9", 394, 100], ["M9", 394, 103.5], ["M9", 394, 107], ["M9", 398, 93],
  ["M9", 398, 96.5], ["M9", 398, 100], ["M9", 398, 103.5], ["M9", 398, 107], ["M9", 402, 93], ["M9", 402, 96.5],
  ["M9", 402, 100], ["M9", 402, 103.5], ["M9", 402, 107], ["M9", 406, 93], ["M9", 406, 96.5], ["M9", 406, 100],
  ["M9", 406, 103.5], ["M9", 406, 107], ["M9", 394, 143], ["M9", 394, 146.5], ["M9", 394, 150], ["M9", 394, 153.5],
  ["M9", 394, 157], ["M9", 398, 143], ["M9", 398, 146.5], ["M9", 398, 150], ["M9", 398, 153.5], ["M9", 398, 157],
  ["M9", 402, 143], ["M9", 402, 146.5], ["M9", 402, 150], ["M9", 402, 153.5], ["M9", 402, 157], ["M9", 406, 143],
  ["M9", 406, 146.5], ["M9", 406, 150], ["M9", 406, 153.5], ["M9", 406, 157], ["M9", 394, 193], ["M9", 394, 196.5],
  ["M9", 394, 200], ["M9", 394, 203.5], ["M9", 394, 207], ["M9", 398, 193], ["M9", 398, 196.5], ["M9", 398, 200],
  ["M9", 398, 203.5], ["M9", 398, 207], ["M9", 402, 193], ["M9", 402, 196.5], ["M9", 402, 200], ["M9", 402, 203.5],
  ["M9", 402, 207], ["M9", 406, 193], ["M9", 406, 196.5], ["M9", 406, 200], ["M9", 406, 203.5], ["M9", 406, 207],
  ["M9", 444, 43], ["M9", 444, 46.5], ["M9", 444, 50], ["M9", 444, 53.5], ["M9", 444, 57], ["M9", 448, 43],
  ["M9", 448, 46.5], ["M9", 448, 50], ["M9", 448, 53.5], ["M9", 448, 57], ["M9", 452, 43], ["M9", 452, 46.5],
  ["M9", 452, 50], ["M9", 452, 53.5], ["M9", 452, 57], ["M9", 456, 43], ["M9", 456, 46.5], ["M9", 456, 50],
  ["M9", 456, 53.5], ["M9", 456, 57], ["M9", 444, 93], ["M9", 444, 96.5], ["M9", 444, 100], ["M9", 444, 103.5],
  ["M9", 444, 107], ["M9", 448, 93], ["M9", 448, 96.5], ["M9", 448, 100], ["M9", 448, 103.5], ["M9", 448, 107],
  ["M9", 452, 93], ["M9", 452, 96.5], ["M9", 452, 100], ["M9", 452, 103.5], ["M9", 452, 107], ["M9", 456, 93],
  ["M9", 456, 96.5], ["M9", 456, 100], ["M9", 456, 103.5], ["M9", 456, 107], ["M9", 444, 143], ["M9", 444, 146.5],
  ["M9", 444, 150], ["M9", 444, 153.5], ["M9", 444, 157], ["M9", 448, 143], ["M9", 448, 146.5], ["M9", 448, 150],
  ["M9", 448, 153.5], ["M9", 448, 157], ["M9", 452, 143], ["M9", 452, 146.5], ["M9", 452, 150], ["M9", 452, 153.5],
  ["M9", 452, 157], ["M9", 456, 143], ["M9", 456, 146.5], ["M9", 456, 150], ["M9", 456, 153.5], ["M9", 456, 157],
  ["M9", 444, 193], ["M9", 444, 196.5], ["M9", 444, 200], ["M9", 444, 203.5], ["M9", 444, 207], ["M9", 448, 193],
  ["M9", 448, 196.5], ["M9", 448, 200], ["M9", 448, 203.5], ["M9", 448, 207], ["M9", 452, 193], ["M9", 452, 196.5],
  ["M9", 452, 200], ["M9", 452, 203.5], ["M9", 452, 207], ["M9", 456, 193], ["M9", 456, 196.5], ["M9", 456, 200],
  ["M9", 456, 203.5], ["M9", 456, 207], ["M9", 494, 43], ["M9", 494, 46.5], ["M9", 494, 50], ["M9", 494, 53.5],
  ["M9", 494, 57], ["M9", 498, 43], ["M9", 498, 46.5], ["M9", 498, 50], ["M9", 498, 53.5], ["M9", 498, 57],
  ["M9", 502, 43], ["M9", 502, 46.5], ["M9", 502, 50], ["M9", 502, 53.5], ["M9", 502, 57], ["M9", 506, 43],
  ["M9", 506, 46.5], ["M9", 506, 50], ["M9", 506, 53.5], ["M9", 506, 57], ["M9", 494, 93], ["M9", 494, 96.5],
  ["M9", 494, 100], ["M9", 494, 103.5], ["M9", 494, 107], ["M9", 498, 93], ["M9", 498, 96.5], ["M9", 498, 100],
  ["M9", 498, 103.5], ["M9", 498, 107], ["M9", 502, 93], ["M9", 502, 96.5], ["M9", 502, 100], ["M9", 502, 103.5],
  ["M9", 502, 107], ["M9", 506, 93], ["M9", 506, 96.5], ["M9", 506, 100], ["M9", 506, 103.5], ["M9", 506, 107],
  ["M9", 494, 143], ["M9", 494, 146.5], ["M9", 494, 150], ["M9", 494, 153.5], ["M9", 494, 157], ["M9", 498, 143],
  ["M9", 498, 146.5], ["M9", 498, 150], ["M9", 498, 153.5], ["M9", 498, 157], ["M9", 502, 143], ["M9", 502, 146.5],
  ["M9", 502, 150], ["M9", 502, 153.5], ["M9", 502, 157], ["M9", 506, 143], ["M9", 506, 146.5], ["M9", 506, 150],
  ["M9", 506, 153.5], ["M9", 506, 157], ["M9", 494, 193], ["M9", 494, 196.5], ["M9", 494, 200], ["M9", 494, 203.5],
  ["M9", 494, 207], ["M9", 498, 193], ["M9", 498, 196.5], ["M9", 498, 200], ["M9", 498, 203.5], ["M9", 498, 207],
  ["M9", 502, 193], ["M9", 502, 196.5], ["M9", 502, 200], ["M9", 502, 203.5], ["M9", 502, 207], ["M9", 506, 193],
  ["M9", 506, 196.5], ["M9", 506, 200], ["M9", 506, 203.5], ["M9", 506, 207],
]

# Bump feed points of mlse_top, three a bump on its own rail's M9 strap
[power.sources]
VDD = [
    ["M9", 21.000, 19.000],
    ["M9", 21.000, 25.000],
    ["M9", 21.000, 31.000],
    ["M9", 21.000, 119.000],
    ["M9", 21.000, 125.000],
    ["M9", 21.000, 131.000],
    ["M9", 21.000, 219.000],
    ["M9", 21.000, 225.000],
    ["M9", 21.000, 231.000],
    ["M9", 21.000, 319.000],
    ["M9", 21.000, 325.000],
    ["M9", 21.000, 331.000],
    ["M9", 71.000, 69.000],
    ["M9", 71.000, 75.000],
    ["M9", 71.000, 81.000],
    ["M9", 71.000, 169.000],
    ["M9", 71.000, 175.000],
    ["M9", 71.000, 181.000],
    ["M9", 71.000, 269.000],
    ["M9", 71.000, 275.000],
    ["M9", 71.000, 281.000],
    ["M9", 121.000, 19.000],
    ["M9", 121.000, 25.000],
    ["M9", 121.000, 31.000],
    ["M9", 121.000, 119.000],
    ["M9", 121.000, 125.000],
    ["M9", 121.000, 131.000],
    ["M9", 121.000, 219.000],
    ["M9", 121.000, 225.000],
    ["M9", 121.000, 231.000],
    ["M9", 121.000, 319.000],
    ["M9", 121.000, 325.000],
    ["M9", 121.000, 331.000],
    ["M9", 171.000, 69.000],
    ["M9", 171.000, 75.000],
    ["M9", 171.000, 81.000],
    ["M9", 171.000, 169.000],
    ["M9", 171.000, 175.000],
    ["M9", 171.000, 181.000],
    ["M9", 171.000, 269.000],
    ["M9", 171.000, 275.000],
    ["M9", 171.000, 281.000],
    ["M9", 221.000, 19.000],
    ["M9", 221.000, 25.000],
    ["M9", 221.000, 31.000],
    ["M9", 221.000, 119.000],
    ["M9", 221.000, 125.000],
    ["M9", 221.000, 131.000],
    ["M9", 221.000, 219.000],
    ["M9", 221.000, 225.000],
    ["M9", 221.000, 231.000],
    ["M9", 221.000, 319.000],
    ["M9", 221.000, 325.000],
    ["M9", 221.000, 331.000],
    ["M9", 271.000, 69.000],
    ["M9", 271.000, 75.000],
    ["M9", 271.000, 81.000],
    ["M9", 271.000, 169.000],
    ["M9", 271.000, 175.000],
    ["M9", 271.000, 181.000],
    ["M9", 271.000, 269.000],
    ["M9", 271.000, 275.000],
    ["M9", 271.000, 281.000],
    ["M9", 321.000, 19.000],
    ["M9", 321.000, 25.000],
    ["M9", 321.000, 31.000],
    ["M9", 321.000, 119.000],
    ["M9", 321.000, 125.000],
    ["M9", 321.000, 131.000],
    ["M9", 321.000, 219.000],
    ["M9", 321.000, 225.000],
    ["M9", 321.000, 231.000],
    ["M9", 321.000, 319.000],
    ["M9", 321.000, 325.000],
    ["M9", 321.000, 331.000],
    ["M9", 371.000, 69.000],
    ["M9", 371.000, 75.000],
    ["M9", 371.000, 81.000],
    ["M9", 421.000, 19.000],
    ["M9", 421.000, 25.000],
    ["M9", 421.000, 31.000],
    ["M9", 421.000, 119.000],
    ["M9", 421.000, 125.000],
    ["M9", 421.000, 131.000],
    ["M9", 471.000, 69.000],
    ["M9", 471.000, 75.000],
    ["M9", 471.000, 81.000],
    ["M9", 521.000, 19.000],
    ["M9", 521.000, 25.000],
    ["M9", 521.000, 31.000],
    ["M9", 521.000, 119.000],
    ["M9", 521.000, 125.000],
    ["M9", 521.000, 131.000],
    ["M9", 571.000, 69.000],
    ["M9", 571.000, 75.000],
    ["M9", 571.000, 81.000],
    ["M9", 621.000, 19.000],
    ["M9", 621.000, 25.000],
    ["M9", 621.000, 31.000],
    ["M9", 621.000, 119.000],
    ["M9", 621.000, 125.000],
    ["M9", 621.000, 131.000],
]
VSS = [
    ["M9", 29.000, 69.000],
    ["M9", 29.000, 75.000],
    ["M9", 29.000, 81.000],
    ["M9", 29.000, 169.000],
    ["M9", 29.000, 175.000],
    ["M9", 29.000, 181.000],
    ["M9", 29.000, 269.000],
    ["M9", 29.000, 275.000],
    ["M9", 29.000, 281.000],
    ["M9", 79.000, 19.000],
    ["M9", 79.000, 25.000],
    ["M9", 79.000, 31.000],
    ["M9", 79.000, 119.000],
    ["M9", 79.000, 125.000],
    ["M9", 79.000, 131.000],
    ["M9", 79.000, 219.000],
    ["M9", 79.000, 225.000],
    ["M9", 79.000, 231.000],
    ["M9", 79.000, 319.000],
    ["M9", 79.000, 325.000],
    ["M9", 79.000, 331.000],
    ["M9", 129.000, 69.000],
    ["M9", 129.000, 75.000],
    ["M9", 129.000, 81.000],
    ["M9", 129.000, 169.000],
    ["M9", 129.000, 175.000],
    ["M9", 129.000, 181.000],
    ["M9", 129.000, 269.000],
    ["M9", 129.000, 275.000],
    ["M9", 129.000, 281.000],
    ["M9", 179.000, 19.000],
    ["M9", 179.000, 25.000],
    ["M9", 179.000, 31.000],
    ["M9", 179.000, 119.000],
    ["M9", 179.000, 125.000],
    ["M9", 179.000, 131.000],
    ["M9", 179.000, 219.000],
    ["M9", 179.000, 225.000],
    ["M9", 179.000, 231.000],
    ["M9", 179.000, 319.000],
    ["M9", 179.000, 325.000],
    ["M9", 179.000, 331.000],
    ["M9", 229.000, 69.000],
    ["M9", 229.000, 75.000],
    ["M9", 229.000, 81.000],
    ["M9", 229.000, 169.000],
    ["M9", 229.000, 175.000],
    ["M9", 229.000, 181.000],
    ["M9", 229.000, 269.000],
    ["M9", 229.000, 275.000],
    ["M9", 229.000, 281.000],
    ["M9", 279.000, 19.000],
    ["M9", 279.000, 25.000],
    ["M9", 279.000, 31.000],
    ["M9", 279.000, 119.000],
    ["M9", 279.000, 125.000],
    ["M9", 279.000, 131.000],
    ["M9", 279.000, 219.000],
    ["M9", 279.000, 225.000],
    ["M9", 279.000, 231.000],
    ["M9", 279.000, 319.000],
    ["M9", 279.000, 325.000],
    ["M9", 279.000, 331.000],
    ["M9", 329.000, 69.000],
    ["M9", 329.000, 75.000],
    ["M9", 329.000, 81.000],
    ["M9", 329.000, 169.000],
    ["M9", 329.000, 175.000],
    ["M9", 329.000, 181.000],
    ["M9", 329.000, 269.000],
    ["M9", 329.000, 275.000],
    ["M9", 329.000, 281.000],
    ["M9", 379.000, 19.000],
    ["M9", 379.000, 25.000],
    ["M9", 379.000, 31.000],
    ["M9", 379.000, 119.000],
    ["M9", 379.000, 125.000],
    ["M9", 379.000, 131.000],
    ["M9", 429.000, 69.000],
    ["M9", 429.000, 75.000],
    ["M9", 429.000, 81.000],
    ["M9", 479.000, 19.000],
    ["M9", 479.000, 25.000],
    ["M9", 479.000, 31.000],
    ["M9", 479.000, 119.000],
    ["M9", 479.000, 125.000],
    ["M9", 479.000, 131.000],
    ["M9", 529.000, 69.000],
    ["M9", 529.000, 75.000],
    ["M9", 529.000, 81.000],
    ["M9", 579.000, 19.000],
    ["M9", 579.000, 25.000],
    ["M9", 579.000, 31.000],
    ["M9", 579.000, 119.000],
    ["M9", 579.000, 125.000],
    ["M9", 579.000, 131.000],
    ["M9", 629.000, 69.000],
    ["M9", 629.000, 75.000],
    ["M9", 629.000, 81.000],
]

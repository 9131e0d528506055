# Bump feed points of the cluster grid, written by the power grid stage
[power]
sources.VDD = [
    ["M9", 34.932, 7.140],
    ["M9", 34.932, 11.140],
    ["M9", 34.932, 15.140],
    ["M9", 34.932, 19.140],
    ["M9", 34.932, 23.140],
    ["M9", 24.932, 7.140],
    ["M9", 24.932, 11.140],
    ["M9", 24.932, 15.140],
    ["M9", 24.932, 19.140],
    ["M9", 24.932, 23.140],
    ["M9", 34.932, 107.140],
    ["M9", 34.932, 111.140],
    ["M9", 34.932, 115.140],
    ["M9", 34.932, 119.140],
    ["M9", 34.932, 123.140],
    ["M9", 24.932, 107.140],
    ["M9", 24.932, 111.140],
    ["M9", 24.932, 115.140],
    ["M9", 24.932, 119.140],
    ["M9", 24.932, 123.140],
    ["M9", 34.932, 207.140],
    ["M9", 34.932, 211.140],
    ["M9", 34.932, 215.140],
    ["M9", 34.932, 219.140],
    ["M9", 34.932, 223.140],
    ["M9", 24.932, 207.140],
    ["M9", 24.932, 211.140],
    ["M9", 24.932, 215.140],
    ["M9", 24.932, 219.140],
    ["M9", 24.932, 223.140],
    ["M9", 34.932, 307.140],
    ["M9", 34.932, 311.140],
    ["M9", 34.932, 315.140],
    ["M9", 34.932, 319.140],
    ["M9", 34.932, 323.140],
    ["M9", 24.932, 307.140],
    ["M9", 24.932, 311.140],
    ["M9", 24.932, 315.140],
    ["M9", 24.932, 319.140],
    ["M9", 24.932, 323.140],
    ["M9", 34.932, 407.140],
    ["M9", 34.932, 411.140],
    ["M9", 34.932, 415.140],
    ["M9", 34.932, 419.140],
    ["M9", 34.932, 423.140],
    ["M9", 24.932, 407.140],
    ["M9", 24.932, 411.140],
    ["M9", 24.932, 415.140],
    ["M9", 24.932, 419.140],
    ["M9", 24.932, 423.140],
    ["M9", 34.932, 507.140],
    ["M9", 34.932, 511.140],
    ["M9", 34.932, 515.140],
    ["M9", 34.932, 519.140],
    ["M9", 34.932, 523.140],
    ["M9", 24.932, 507.140],
    ["M9", 24.932, 511.140],
    ["M9", 24.932, 515.140],
    ["M9", 24.932, 519.140],
    ["M9", 24.932, 523.140],
    ["M9", 84.932, 57.140],
    ["M9", 84.932, 61.140],
    ["M9", 84.932, 65.140],
    ["M9", 84.932, 69.140],
    ["M9", 84.932, 73.140],
    ["M9", 74.932, 57.140],
    ["M9", 74.932, 61.140],
    ["M9", 74.932, 65.140],
    ["M9", 74.932, 69.140],
    ["M9", 74.932, 73.140],
    ["M9", 84.932, 157.140],
    ["M9", 84.932, 161.140],
    ["M9", 84.932, 165.140],
    ["M9", 84.932, 169.140],
    ["M9", 84.932, 173.140],
    ["M9", 74.932, 157.140],
    ["M9", 74.932, 161.140],
    ["M9", 74.932, 165.140],
    ["M9", 74.932, 169.140],
    ["M9", 74.932, 173.140],
    ["M9", 84.932, 257.140],
    ["M9", 84.932, 261.140],
    ["M9", 84.932, 265.140],
    ["M9", 84.932, 269.140],
    ["M9", 84.932, 273.140],
    ["M9", 74.932, 257.140],
    ["M9", 74.932, 261.140],
    ["M9", 74.932, 265.140],
    ["M9", 74.932, 269.140],
    ["M9", 74.932, 273.140],
    ["M9", 84.932, 357.140],
    ["M9", 84.932, 361.140],
    ["M9", 84.932, 365.140],
    ["M9", 84.932, 369.140],
    ["M9", 84.932, 373.140],
    ["M9", 74.932, 357.140],
    ["M9", 74.932, 361.140],
    ["M9", 74.932, 365.140],
    ["M9", 74.932, 369.140],
    ["M9", 74.932, 373.140],
    ["M9", 84.932, 457.140],
    ["M9", 84.932, 461.140],
    ["M9", 84.932, 465.140],
    ["M9", 84.932, 469.140],
    ["M9", 84.932, 473.140],
    ["M9", 74.932, 457.140],
    ["M9", 74.932, 461.140],
    ["M9", 74.932, 465.140],
    ["M9", 74.932, 469.140],
    ["M9", 74.932, 473.140],
    ["M9", 134.932, 7.140],
    ["M9", 134.932, 11.140],
    ["M9", 134.932, 15.140],
    ["M9", 134.932, 19.140],
    ["M9", 134.932, 23.140],
    ["M9", 124.932, 7.140],
    ["M9", 124.932, 11.140],
    ["M9", 124.932, 15.140],
    ["M9", 124.932, 19.140],
    ["M9", 124.932, 23.140],
    ["M9", 134.932, 107.140],
    ["M9", 134.932, 111.140],
    ["M9", 134.932, 115.140],
    ["M9", 134.932, 119.140],
    ["M9", 134.932, 123.140],
    ["M9", 124.932, 107.140],
    ["M9", 124.932, 111.140],
    ["M9", 124.932, 115.140],
    ["M9", 124.932, 119.140],
    ["M9", 124.932, 123.140],
    ["M9", 134.932, 207.140],
    ["M9", 134.932, 211.140],
    ["M9", 134.932, 215.140],
    ["M9", 134.932, 219.140],
    ["M9", 134.932, 223.140],
    ["M9", 124.932, 207.140],
    ["M9", 124.932, 211.140],
    ["M9", 124.932, 215.140],
    ["M9", 124.932, 219.140],
    ["M9", 124.932, 223.140],
    ["M9", 134.932, 307.140],
    ["M9", 134.932, 311.140],
    ["M9", 134.932, 315.140],
    ["M9", 134.932, 319.140],
    ["M9", 134.932, 323.140],
    ["M9", 124.932, 307.140],
    ["M9", 124.932, 311.140],
    ["M9", 124.932, 315.140],
    ["M9", 124.932, 319.140],
    ["M9", 124.932, 323.140],
    ["M9", 134.932, 407.140],
    ["M9", 134.932, 411.140],
    ["M9", 134.932, 415.140],
    ["M9", 134.932, 419.140],
    ["M9", 134.932, 423.140],
    ["M9", 124.932, 407.140],
    ["M9", 124.932, 411.140],
    ["M9", 124.932, 415.140],
    ["M9", 124.932, 419.140],
    ["M9", 124.932, 423.140],
    ["M9", 134.932, 507.140],
    ["M9", 134.932, 511.140],
    ["M9", 134.932, 515.140],
    ["M9", 134.932, 519.140],
    ["M9", 134.932, 523.140],
    ["M9", 124.932, 507.140],
    ["M9", 124.932, 511.140],
    ["M9", 124.932, 515.140],
    ["M9", 124.932, 519.140],
    ["M9", 124.932, 523.140],
    ["M9", 184.932, 57.140],
    ["M9", 184.932, 61.140],
    ["M9", 184.932, 65.140],
    ["M9", 184.932, 69.140],
    ["M9", 184.932, 73.140],
    ["M9", 174.932, 57.140],
    ["M9", 174.932, 61.140],
    ["M9", 174.932, 65.140],
    ["M9", 174.932, 69.140],
    ["M9", 174.932, 73.140],
    ["M9", 184.932, 157.140],
    ["M9", 184.932, 161.140],
    ["M9", 184.932, 165.140],
    ["M9", 184.932, 169.140],
    ["M9", 184.932, 173.140],
    ["M9", 174.932, 157.140],
    ["M9", 174.932, 161.140],
    ["M9", 174.932, 165.140],
    ["M9", 174.932, 169.140],
    ["M9", 174.932, 173.140],
    ["M9", 184.932, 257.140],
    ["M9", 184.932, 261.140],
    ["M9", 184.932, 265.140],
    ["M9", 184.932, 269.140],
    ["M9", 184.932, 273.140],
    ["M9", 174.932, 257.140],
    ["M9", 174.932, 261.140],
    ["M9", 174.932, 265.140],
    ["M9", 174.932, 269.140],
    ["M9", 174.932, 273.140],
    ["M9", 184.932, 357.140],
    ["M9", 184.932, 361.140],
    ["M9", 184.932, 365.140],
    ["M9", 184.932, 369.140],
    ["M9", 184.932, 373.140],
    ["M9", 174.932, 357.140],
    ["M9", 174.932, 361.140],
    ["M9", 174.932, 365.140],
    ["M9", 174.932, 369.140],
    ["M9", 174.932, 373.140],
    ["M9", 184.932, 457.140],
    ["M9", 184.932, 461.140],
    ["M9", 184.932, 465.140],
    ["M9", 184.932, 469.140],
    ["M9", 184.932, 473.140],
    ["M9", 174.932, 457.140],
    ["M9", 174.932, 461.140],
    ["M9", 174.932, 465.140],
    ["M9", 174.932, 469.140],
    ["M9", 174.932, 473.140],
    ["M9", 234.932, 7.140],
    ["M9", 234.932, 11.140],
    ["M9", 234.932, 15.140],
    ["M9", 234.932, 19.140],
    ["M9", 234.932, 23.140],
    ["M9", 224.932, 7.140],
    ["M9", 224.932, 11.140],
    ["M9", 224.932, 15.140],
    ["M9", 224.932, 19.140],
    ["M9", 224.932, 23.140],
    ["M9", 234.932, 107.140],
    ["M9", 234.932, 111.140],
    ["M9", 234.932, 115.140],
    ["M9", 234.932, 119.140],
    ["M9", 234.932, 123.140],
    ["M9", 224.932, 107.140],
    ["M9", 224.932, 111.140],
    ["M9", 224.932, 115.140],
    ["M9", 224.932, 119.140],
    ["M9", 224.932, 123.140],
    ["M9", 234.932, 207.140],
    ["M9", 234.932, 211.140],
    ["M9", 234.932, 215.140],
    ["M9", 234.932, 219.140],
    ["M9", 234.932, 223.140],
    ["M9", 224.932, 207.140],
    ["M9", 224.932, 211.140],
    ["M9", 224.932, 215.140],
    ["M9", 224.932, 219.140],
    ["M9", 224.932, 223.140],
    ["M9", 234.932, 307.140],
    ["M9", 234.932, 311.140],
    ["M9", 234.932, 315.140],
    ["M9", 234.932, 319.140],
    ["M9", 234.932, 323.140],
    ["M9", 224.932, 307.140],
    ["M9", 224.932, 311.140],
    ["M9", 224.932, 315.140],
    ["M9", 224.932, 319.140],
    ["M9", 224.932, 323.140],
    ["M9", 234.932, 407.140],
    ["M9", 234.932, 411.140],
    ["M9", 234.932, 415.140],
    ["M9", 234.932, 419.140],
    ["M9", 234.932, 423.140],
    ["M9", 224.932, 407.140],
    ["M9", 224.932, 411.140],
    ["M9", 224.932, 415.140],
    ["M9", 224.932, 419.140],
    ["M9", 224.932, 423.140],
    ["M9", 234.932, 507.140],
    ["M9", 234.932, 511.140],
    ["M9", 234.932, 515.140],
    ["M9", 234.932, 519.140],
    ["M9", 234.932, 523.140],
    ["M9", 224.932, 507.140],
    ["M9", 224.932, 511.140],
    ["M9", 224.932, 515.140],
    ["M9", 224.932, 519.140],
    ["M9", 224.932, 523.140],
    ["M9", 284.932, 57.140],
    ["M9", 284.932, 61.140],
    ["M9", 284.932, 65.140],
    ["M9", 284.932, 69.140],
    ["M9", 284.932, 73.140],
    ["M9", 274.932, 57.140],
    ["M9", 274.932, 61.140],
    ["M9", 274.932, 65.140],
    ["M9", 274.932, 69.140],
    ["M9", 274.932, 73.140],
    ["M9", 284.932, 157.140],
    ["M9", 284.932, 161.140],
    ["M9", 284.932, 165.140],
    ["M9", 284.932, 169.140],
    ["M9", 284.932, 173.140],
    ["M9", 274.932, 157.140],
    ["M9", 274.932, 161.140],
    ["M9", 274.932, 165.140],
    ["M9", 274.932, 169.140],
    ["M9", 274.932, 173.140],
    ["M9", 284.932, 257.140],
    ["M9", 284.932, 261.140],
    ["M9", 284.932, 265.140],
    ["M9", 284.932, 269.140],
    ["M9", 284.932, 273.140],
    ["M9", 274.932, 257.140],
    ["M9", 274.932, 261.140],
    ["M9", 274.932, 265.140],
    ["M9", 274.932, 269.140],
    ["M9", 274.932, 273.140],
    ["M9", 284.932, 357.140],
    ["M9", 284.932, 361.140],
    ["M9", 284.932, 365.140],
    ["M9", 284.932, 369.140],
    ["M9", 284.932, 373.140],
    ["M9", 274.932, 357.140],
    ["M9", 274.932, 361.140],
    ["M9", 274.932, 365.140],
    ["M9", 274.932, 369.140],
    ["M9", 274.932, 373.140],
    ["M9", 284.932, 457.140],
    ["M9", 284.932, 461.140],
    ["M9", 284.932, 465.140],
    ["M9", 284.932, 469.140],
    ["M9", 284.932, 473.140],
    ["M9", 274.932, 457.140],
    ["M9", 274.932, 461.140],
    ["M9", 274.932, 465.140],
    ["M9", 274.932, 469.140],
    ["M9", 274.932, 473.140],
    ["M9", 334.932, 7.140],
    ["M9", 334.932, 11.140],
    ["M9", 334.932, 15.140],
    ["M9", 334.932, 19.140],
    ["M9", 334.932, 23.140],
    ["M9", 324.932, 7.140],
    ["M9", 324.932, 11.140],
    ["M9", 324.932, 15.140],
    ["M9", 324.932, 19.140],
    ["M9", 324.932, 23.140],
    ["M9", 334.932, 107.140],
    ["M9", 334.932, 111.140],
    ["M9", 334.932, 115.140],
    ["M9", 334.932, 119.140],
    ["M9", 334.932, 123.140],
    ["M9", 324.932, 107.140],
    ["M9", 324.932, 111.140],
    ["M9", 324.932, 115.140],
    ["M9", 324.932, 119.140],
    ["M9", 324.932, 123.140],
    ["M9", 334.932, 207.140],
    ["M9", 334.932, 211.140],
    ["M9", 334.932, 215.140],
    ["M9", 334.932, 219.140],
    ["M9", 334.932, 223.140],
    ["M9", 324.932, 207.140],
    ["M9", 324.932, 211.140],
    ["M9", 324.932, 215.140],
    ["M9", 324.932, 219.140],
    ["M9", 324.932, 223.140],
    ["M9", 334.932, 307.140],
    ["M9", 334.932, 311.140],
    ["M9", 334.932, 315.140],
    ["M9", 334.932, 319.140],
    ["M9", 334.932, 323.140],
    ["M9", 324.932, 307.140],
    ["M9", 324.932, 311.140],
    ["M9", 324.932, 315.140],
    ["M9", 324.932, 319.140],
    ["M9", 324.932, 323.140],
    ["M9", 334.932, 407.140],
    ["M9", 334.932, 411.140],
    ["M9", 334.932, 415.140],
    ["M9", 334.932, 419.140],
    ["M9", 334.932, 423.140],
    ["M9", 324.932, 407.140],
    ["M9", 324.932, 411.140],
    ["M9", 324.932, 415.140],
    ["M9", 324.932, 419.140],
    ["M9", 324.932, 423.140],
    ["M9", 334.932, 507.140],
    ["M9", 334.932, 511.140],
    ["M9", 334.932, 515.140],
    ["M9", 334.932, 519.140],
    ["M9", 334.932, 523.140],
    ["M9", 324.932, 507.140],
    ["M9", 324.932, 511.140],
    ["M9", 324.932, 515.140],
    ["M9", 324.932, 519.140],
    ["M9", 324.932, 523.140],
    ["M9", 384.932, 57.140],
    ["M9", 384.932, 61.140],
    ["M9", 384.932, 65.140],
    ["M9", 384.932, 69.140],
    ["M9", 384.932, 73.140],
    ["M9", 374.932, 57.140],
    ["M9", 374.932, 61.140],
    ["M9", 374.932, 65.140],
    ["M9", 374.932, 69.140],
    ["M9", 374.932, 73.140],
    ["M9", 384.932, 157.140],
    ["M9", 384.932, 161.140],
    ["M9", 384.932, 165.140],
    ["M9", 384.932, 169.140],
    ["M9", 384.932, 173.140],
    ["M9", 374.932, 157.140],
    ["M9", 374.932, 161.140],
    ["M9", 374.932, 165.140],
    ["M9", 374.932, 169.140],
    ["M9", 374.932, 173.140],
    ["M9", 384.932, 257.140],
    ["M9", 384.932, 261.140],
    ["M9", 384.932, 265.140],
    ["M9", 384.932, 269.140],
    ["M9", 384.932, 273.140],
    ["M9", 374.932, 257.140],
    ["M9", 374.932, 261.140],
    ["M9", 374.932, 265.140],
    ["M9", 374.932, 269.140],
    ["M9", 374.932, 273.140],
    ["M9", 384.932, 357.140],
    ["M9", 384.932, 361.140],
    ["M9", 384.932, 365.140],
    ["M9", 384.932, 369.140],
    ["M9", 384.932, 373.140],
    ["M9", 374.932, 357.140],
    ["M9", 374.932, 361.140],
    ["M9", 374.932, 365.140],
    ["M9", 374.932, 369.140],
    ["M9", 374.932, 373.140],
    ["M9", 384.932, 457.140],
    ["M9", 384.932, 461.140],
    ["M9", 384.932, 465.140],
    ["M9", 384.932, 469.140],
    ["M9", 384.932, 473.140],
    ["M9", 374.932, 457.140],
    ["M9", 374.932, 461.140],
    ["M9", 374.932, 465.140],
    ["M9", 374.932, 469.140],
    ["M9", 374.932, 473.140],
    ["M9", 434.932, 7.140],
    ["M9", 434.932, 11.140],
    ["M9", 434.932, 15.140],
    ["M9", 434.932, 19.140],
    ["M9", 434.932, 23.140],
    ["M9", 424.932, 7.140],
    ["M9", 424.932, 11.140],
    ["M9", 424.932, 15.140],
    ["M9", 424.932, 19.140],
    ["M9", 424.932, 23.140],
    ["M9", 434.932, 107.140],
    ["M9", 434.932, 111.140],
    ["M9", 434.932, 115.140],
    ["M9", 434.932, 119.140],
    ["M9", 434.932, 123.140],
    ["M9", 424.932, 107.140],
    ["M9", 424.932, 111.140],
    ["M9", 424.932, 115.140],
    ["M9", 424.932, 119.140],
    ["M9", 424.932, 123.140],
    ["M9", 434.932, 207.140],
    ["M9", 434.932, 211.140],
    ["M9", 434.932, 215.140],
    ["M9", 434.932, 219.140],
    ["M9", 434.932, 223.140],
    ["M9", 424.932, 207.140],
    ["M9", 424.932, 211.140],
    ["M9", 424.932, 215.140],
    ["M9", 424.932, 219.140],
    ["M9", 424.932, 223.140],
    ["M9", 434.932, 307.140],
    ["M9", 434.932, 311.140],
    ["M9", 434.932, 315.140],
    ["M9", 434.932, 319.140],
    ["M9", 434.932, 323.140],
    ["M9", 424.932, 307.140],
    ["M9", 424.932, 311.140],
    ["M9", 424.932, 315.140],
    ["M9", 424.932, 319.140],
    ["M9", 424.932, 323.140],
    ["M9", 434.932, 407.140],
    ["M9", 434.932, 411.140],
    ["M9", 434.932, 415.140],
    ["M9", 434.932, 419.140],
    ["M9", 434.932, 423.140],
    ["M9", 424.932, 407.140],
    ["M9", 424.932, 411.140],
    ["M9", 424.932, 415.140],
    ["M9", 424.932, 419.140],
    ["M9", 424.932, 423.140],
    ["M9", 434.932, 507.140],
    ["M9", 434.932, 511.140],
    ["M9", 434.932, 515.140],
    ["M9", 434.932, 519.140],
    ["M9", 434.932, 523.140],
    ["M9", 424.932, 507.140],
    ["M9", 424.932, 511.140],
    ["M9", 424.932, 515.140],
    ["M9", 424.932, 519.140],
    ["M9", 424.932, 523.140],
    ["M9", 484.932, 57.140],
    ["M9", 484.932, 61.140],
    ["M9", 484.932, 65.140],
    ["M9", 484.932, 69.140],
    ["M9", 484.932, 73.140],
    ["M9", 474.932, 57.140],
    ["M9", 474.932, 61.140],
    ["M9", 474.932, 65.140],
    ["M9", 474.932, 69.140],
    ["M9", 474.932, 73.140],
    ["M9", 484.932, 157.140],
    ["M9", 484.932, 161.140],
    ["M9", 484.932, 165.140],
    ["M9", 484.932, 169.140],
    ["M9", 484.932, 173.140],
    ["M9", 474.932, 157.140],
    ["M9", 474.932, 161.140],
    ["M9", 474.932, 165.140],
    ["M9", 474.932, 169.140],
    ["M9", 474.932, 173.140],
    ["M9", 484.932, 257.140],
    ["M9", 484.932, 261.140],
    ["M9", 484.932, 265.140],
    ["M9", 484.932, 269.140],
    ["M9", 484.932, 273.140],
    ["M9", 474.932, 257.140],
    ["M9", 474.932, 261.140],
    ["M9", 474.932, 265.140],
    ["M9", 474.932, 269.140],
    ["M9", 474.932, 273.140],
    ["M9", 484.932, 357.140],
    ["M9", 484.932, 361.140],
    ["M9", 484.932, 365.140],
    ["M9", 484.932, 369.140],
    ["M9", 484.932, 373.140],
    ["M9", 474.932, 357.140],
    ["M9", 474.932, 361.140],
    ["M9", 474.932, 365.140],
    ["M9", 474.932, 369.140],
    ["M9", 474.932, 373.140],
    ["M9", 484.932, 457.140],
    ["M9", 484.932, 461.140],
    ["M9", 484.932, 465.140],
    ["M9", 484.932, 469.140],
    ["M9", 484.932, 473.140],
    ["M9", 474.932, 457.140],
    ["M9", 474.932, 461.140],
    ["M9", 474.932, 465.140],
    ["M9", 474.932, 469.140],
    ["M9", 474.932, 473.140],
    ["M9", 534.932, 7.140],
    ["M9", 534.932, 11.140],
    ["M9", 534.932, 15.140],
    ["M9", 534.932, 19.140],
    ["M9", 534.932, 23.140],
    ["M9", 524.932, 7.140],
    ["M9", 524.932, 11.140],
    ["M9", 524.932, 15.140],
    ["M9", 524.932, 19.140],
    ["M9", 524.932, 23.140],
    ["M9", 534.932, 107.140],
    ["M9", 534.932, 111.140],
    ["M9", 534.932, 115.140],
    ["M9", 534.932, 119.140],
    ["M9", 534.932, 123.140],
    ["M9", 524.932, 107.140],
    ["M9", 524.932, 111.140],
    ["M9", 524.932, 115.140],
    ["M9", 524.932, 119.140],
    ["M9", 524.932, 123.140],
    ["M9", 534.932, 207.140],
    ["M9", 534.932, 211.140],
    ["M9", 534.932, 215.140],
    ["M9", 534.932, 219.140],
    ["M9", 534.932, 223.140],
    ["M9", 524.932, 207.140],
    ["M9", 524.932, 211.140],
    ["M9", 524.932, 215.140],
    ["M9", 524.932, 219.140],
    ["M9", 524.932, 223.140],
    ["M9", 534.932, 307.140],
    ["M9", 534.932, 311.140],
    ["M9", 534.932, 315.140],
    ["M9", 534.932, 319.140],
    ["M9", 534.932, 323.140],
    ["M9", 524.932, 307.140],
    ["M9", 524.932, 311.140],
    ["M9", 524.932, 315.140],
    ["M9", 524.932, 319.140],
    ["M9", 524.932, 323.140],
    ["M9", 534.932, 407.140],
    ["M9", 534.932, 411.140],
    ["M9", 534.932, 415.140],
    ["M9", 534.932, 419.140],
    ["M9", 534.932, 423.140],
    ["M9", 524.932, 407.140],
    ["M9", 524.932, 411.140],
    ["M9", 524.932, 415.140],
    ["M9", 524.932, 419.140],
    ["M9", 524.932, 423.140],
    ["M9", 534.932, 507.140],
    ["M9", 534.932, 511.140],
    ["M9", 534.932, 515.140],
    ["M9", 534.932, 519.140],
    ["M9", 534.932, 523.140],
    ["M9", 524.932, 507.140],
    ["M9", 524.932, 511.140],
    ["M9", 524.932, 515.140],
    ["M9", 524.932, 519.140],
    ["M9", 524.932, 523.140],
    ["M9", 584.932, 57.140],
    ["M9", 584.932, 61.140],
    ["M9", 584.932, 65.140],
    ["M9", 584.932, 69.140],
    ["M9", 584.932, 73.140],
    ["M9", 574.932, 57.140],
    ["M9", 574.932, 61.140],
    ["M9", 574.932, 65.140],
    ["M9", 574.932, 69.140],
    ["M9", 574.932, 73.140],
    ["M9", 584.932, 157.140],
    ["M9", 584.932, 161.140],
    ["M9", 584.932, 165.140],
    ["M9", 584.932, 169.140],
    ["M9", 584.932, 173.140],
    ["M9", 574.932, 157.140],
    ["M9", 574.932, 161.140],
    ["M9", 574.932, 165.140],
    ["M9", 574.932, 169.140],
    ["M9", 574.932, 173.140],
    ["M9", 584.932, 257.140],
    ["M9", 584.932, 261.140],
    ["M9", 584.932, 265.140],
    ["M9", 584.932, 269.140],
    ["M9", 584.932, 273.140],
    ["M9", 574.932, 257.140],
    ["M9", 574.932, 261.140],
    ["M9", 574.932, 265.140],
    ["M9", 574.932, 269.140],
    ["M9", 574.932, 273.140],
    ["M9", 584.932, 357.140],
    ["M9", 584.932, 361.140],
    ["M9", 584.932, 365.140],
    ["M9", 584.932, 369.140],
    ["M9", 584.932, 373.140],
    ["M9", 574.932, 357.140],
    ["M9", 574.932, 361.140],
    ["M9", 574.932, 365.140],
    ["M9", 574.932, 369.140],
    ["M9", 574.932, 373.140],
    ["M9", 584.932, 457.140],
    ["M9", 584.932, 461.140],
    ["M9", 584.932, 465.140],
    ["M9", 584.932, 469.140],
    ["M9", 584.932, 473.140],
    ["M9", 574.932, 457.140],
    ["M9", 574.932, 461.140],
    ["M9", 574.932, 465.140],
    ["M9", 574.932, 469.140],
    ["M9", 574.932, 473.140],
]
sources.VSS = [
    ["M9", 39.932, 57.140],
    ["M9", 39.932, 61.140],
    ["M9", 39.932, 65.140],
    ["M9", 39.932, 69.140],
    ["M9", 39.932, 73.140],
    ["M9", 29.932, 57.140],
    ["M9", 29.932, 61.140],
    ["M9", 29.932, 65.140],
    ["M9", 29.932, 69.140],
    ["M9", 29.932, 73.140],
    ["M9", 39.932, 157.140],
    ["M9", 39.932, 161.140],
    ["M9", 39.932, 165.140],
    ["M9", 39.932, 169.140],
    ["M9", 39.932, 173.140],
    ["M9", 29.932, 157.140],
    ["M9", 29.932, 161.140],
    ["M9", 29.932, 165.140],
    ["M9", 29.932, 169.140],
    ["M9", 29.932, 173.140],
    ["M9", 39.932, 257.140],
    ["M9", 39.932, 261.140],
    ["M9", 39.932, 265.140],
    ["M9", 39.932, 269.140],
    ["M9", 39.932, 273.140],
    ["M9", 29.932, 257.140],
    ["M9", 29.932, 261.140],
    ["M9", 29.932, 265.140],
    ["M9", 29.932, 269.140],
    ["M9", 29.932, 273.140],
    ["M9", 39.932, 357.140],
    ["M9", 39.932, 361.140],
    ["M9", 39.932, 365.140],
    ["M9", 39.932, 369.140],
    ["M9", 39.932, 373.140],
    ["M9", 29.932, 357.140],
    ["M9", 29.932, 361.140],
    ["M9", 29.932, 365.140],
    ["M9", 29.932, 369.140],
    ["M9", 29.932, 373.140],
    ["M9", 39.932, 457.140],
    ["M9", 39.932, 461.140],
    ["M9", 39.932, 465.140],
    ["M9", 39.932, 469.140],
    ["M9", 39.932, 473.140],
    ["M9", 29.932, 457.140],
    ["M9", 29.932, 461.140],
    ["M9", 29.932, 465.140],
    ["M9", 29.932, 469.140],
    ["M9", 29.932, 473.140],
    ["M9", 89.932, 7.140],
    ["M9", 89.932, 11.140],
    ["M9", 89.932, 15.140],
    ["M9", 89.932, 19.140],
    ["M9", 89.932, 23.140],
    ["M9", 79.932, 7.140],
    ["M9", 79.932, 11.140],
    ["M9", 79.932, 15.140],
    ["M9", 79.932, 19.140],
    ["M9", 79.932, 23.140],
    ["M9", 89.932, 107.140],
    ["M9", 89.932, 111.140],
    ["M9", 89.932, 115.140],
    ["M9", 89.932, 119.140],
    ["M9", 89.932, 123.140],
    ["M9", 79.932, 107.140],
    ["M9", 79.932, 111.140],
    ["M9", 79.932, 115.140],
    ["M9", 79.932, 119.140],
    ["M9", 79.932, 123.140],
    ["M9", 89.932, 207.140],
    ["M9", 89.932, 211.140],
    ["M9", 89.932, 215.140],
    ["M9", 89.932, 219.140],
    ["M9", 89.932, 223.140],
    ["M9", 79.932, 207.140],
    ["M9", 79.932, 211.140],
    ["M9", 79.932, 215.140],
    ["M9", 79.932, 219.140],
    ["M9", 79.932, 223.140],
    ["M9", 89.932, 307.140],
    ["M9", 89.932, 311.140],
    ["M9", 89.932, 315.140],
    ["M9", 89.932, 319.140],
    ["M9", 89.932, 323.140],
    ["M9", 79.932, 307.140],
    ["M9", 79.932, 311.140],
    ["M9", 79.932, 315.140],
    ["M9", 79.932, 319.140],
    ["M9", 79.932, 323.140],
    ["M9", 89.932, 407.140],
    ["M9", 89.932, 411.140],
    ["M9", 89.932, 415.140],
    ["M9", 89.932, 419.140],
    ["M9", 89.932, 423.140],
    ["M9", 79.932, 407.140],
    ["M9", 79.932, 411.140],
    ["M9", 79.932, 415.140],
    ["M9", 79.932, 419.140],
    ["M9", 79.932, 423.140],
    ["M9", 89.932, 507.140],
    ["M9", 89.932, 511.140],
    ["M9", 89.932, 515.140],
    ["M9", 89.932, 519.140],
    ["M9", 89.932, 523.140],
    ["M9", 79.932, 507.140],
    ["M9", 79.932, 511.140],
    ["M9", 79.932, 515.140],
    ["M9", 79.932, 519.140],
    ["M9", 79.932, 523.140],
    ["M9", 139.932, 57.140],
    ["M9", 139.932, 61.140],
    ["M9", 139.932, 65.140],
    ["M9", 139.932, 69.140],
    ["M9", 139.932, 73.140],
    ["M9", 129.932, 57.140],
    ["M9", 129.932, 61.140],
    ["M9", 129.932, 65.140],
    ["M9", 129.932, 69.140],
    ["M9", 129.932, 73.140],
    ["M9", 139.932, 157.140],
    ["M9", 139.932, 161.140],
    ["M9", 139.932, 165.140],
    ["M9", 139.932, 169.140],
    ["M9", 139.932, 173.140],
    ["M9", 129.932, 157.140],
    ["M9", 129.932, 161.140],
    ["M9", 129.932, 165.140],
    ["M9", 129.932, 169.140],
    ["M9", 129.932, 173.140],
    ["M9", 139.932, 257.140],
    ["M9", 139.932, 261.140],
    ["M9", 139.932, 265.140],
    ["M9", 139.932, 269.140],
    ["M9", 139.932, 273.140],
    ["M9", 129.932, 257.140],
    ["M9", 129.932, 261.140],
    ["M9", 129.932, 265.140],
    ["M9", 129.932, 269.140],
    ["M9", 129.932, 273.140],
    ["M9", 139.932, 357.140],
    ["M9", 139.932, 361.140],
    ["M9", 139.932, 365.140],
    ["M9", 139.932, 369.140],
    ["M9", 139.932, 373.140],
    ["M9", 129.932, 357.140],
    ["M9", 129.932, 361.140],
    ["M9", 129.932, 365.140],
    ["M9", 129.932, 369.140],
    ["M9", 129.932, 373.140],
    ["M9", 139.932, 457.140],
    ["M9", 139.932, 461.140],
    ["M9", 139.932, 465.140],
    ["M9", 139.932, 469.140],
    ["M9", 139.932, 473.140],
    ["M9", 129.932, 457.140],
    ["M9", 129.932, 461.140],
    ["M9", 129.932, 465.140],
    ["M9", 129.932, 469.140],
    ["M9", 129.932, 473.140],
    ["M9", 189.932, 7.140],
    ["M9", 189.932, 11.140],
    ["M9", 189.932, 15.140],
    ["M9", 189.932, 19.140],
    ["M9", 189.932, 23.140],
    ["M9", 179.932, 7.140],
    ["M9", 179.932, 11.140],
    ["M9", 179.932, 15.140],
    ["M9", 179.932, 19.140],
    ["M9", 179.932, 23.140],
    ["M9", 189.932, 107.140],
    ["M9", 189.932, 111.140],
    ["M9", 189.932, 115.140],
    ["M9", 189.932, 119.140],
    ["M9", 189.932, 123.140],
    ["M9", 179.932, 107.140],
    ["M9", 179.932, 111.140],
    ["M9", 179.932, 115.140],
    ["M9", 179.932, 119.140],
    ["M9", 179.932, 123.140],
    ["M9", 189.932, 207.140],
    ["M9", 189.932, 211.140],
    ["M9", 189.932, 215.140],
    ["M9", 189.932, 219.140],
    ["M9", 189.932, 223.140],
    ["M9", 179.932, 207.140],
    ["M9", 179.932, 211.140],
    ["M9", 179.932, 215.140],
    ["M9", 179.932, 219.140],
    ["M9", 179.932, 223.140],
    ["M9", 189.932, 307.140],
    ["M9", 189.932, 311.140],
    ["M9", 189.932, 315.140],
    ["M9", 189.932, 319.140],
    ["M9", 189.932, 323.140],
    ["M9", 179.932, 307.140],
    ["M9", 179.932, 311.140],
    ["M9", 179.932, 315.140],
    ["M9", 179.932, 319.140],
    ["M9", 179.932, 323.140],
    ["M9", 189.932, 407.140],
    ["M9", 189.932, 411.140],
    ["M9", 189.932, 415.140],
    ["M9", 189.932, 419.140],
    ["M9", 189.932, 423.140],
    ["M9", 179.932, 407.140],
    ["M9", 179.932, 411.140],
    ["M9", 179.932, 415.140],
    ["M9", 179.932, 419.140],
    ["M9", 179.932, 423.140],
    ["M9", 189.932, 507.140],
    ["M9", 189.932, 511.140],
    ["M9", 189.932, 515.140],
    ["M9", 189.932, 519.140],
    ["M9", 189.932, 523.140],
    ["M9", 179.932, 507.140],
    ["M9", 179.932, 511.140],
    ["M9", 179.932, 515.140],
    ["M9", 179.932, 519.140],
    ["M9", 179.932, 523.140],
    ["M9", 239.932, 57.140],
    ["M9", 239.932, 61.140],
    ["M9", 239.932, 65.140],
    ["M9", 239.932, 69.140],
    ["M9", 239.932, 73.140],
    ["M9", 229.932, 57.140],
    ["M9", 229.932, 61.140],
    ["M9", 229.932, 65.140],
    ["M9", 229.932, 69.140],
    ["M9", 229.932, 73.140],
    ["M9", 239.932, 157.140],
    ["M9", 239.932, 161.140],
    ["M9", 239.932, 165.140],
    ["M9", 239.932, 169.140],
    ["M9", 239.932, 173.140],
    ["M9", 229.932, 157.140],
    ["M9", 229.932, 161.140],
    ["M9", 229.932, 165.140],
    ["M9", 229.932, 169.140],
    ["M9", 229.932, 173.140],
    ["M9", 239.932, 257.140],
    ["M9", 239.932, 261.140],
    ["M9", 239.932, 265.140],
    ["M9", 239.932, 269.140],
    ["M9", 239.932, 273.140],
    ["M9", 229.932, 257.140],
    ["M9", 229.932, 261.140],
    ["M9", 229.932, 265.140],
    ["M9", 229.932, 269.140],
    ["M9", 229.932, 273.140],
    ["M9", 239.932, 357.140],
    ["M9", 239.932, 361.140],
    ["M9", 239.932, 365.140],
    ["M9", 239.932, 369.140],
    ["M9", 239.932, 373.140],
    ["M9", 229.932, 357.140],
    ["M9", 229.932, 361.140],
    ["M9", 229.932, 365.140],
    ["M9", 229.932, 369.140],
    ["M9", 229.932, 373.140],
    ["M9", 239.932, 457.140],
    ["M9", 239.932, 461.140],
    ["M9", 239.932, 465.140],
    ["M9", 239.932, 469.140],
    ["M9", 239.932, 473.140],
    ["M9", 229.932, 457.140],
    ["M9", 229.932, 461.140],
    ["M9", 229.932, 465.140],
    ["M9", 229.932, 469.140],
    ["M9", 229.932, 473.140],
    ["M9", 289.932, 7.140],
    ["M9", 289.932, 11.140],
    ["M9", 289.932, 15.140],
    ["M9", 289.932, 19.140],
    ["M9", 289.932, 23.140],
    ["M9", 279.932, 7.140],
    ["M9", 279.932, 11.140],
    ["M9", 279.932, 15.140],
    ["M9", 279.932, 19.140],
    ["M9", 279.932, 23.140],
    ["M9", 289.932, 107.140],
    ["M9", 289.932, 111.140],
    ["M9", 289.932, 115.140],
    ["M9", 289.932, 119.140],
    ["M9", 289.932, 123.140],
    ["M9", 279.932, 107.140],
    ["M9", 279.932, 111.140],
    ["M9", 279.932, 115.140],
    ["M9", 279.932, 119.140],
    ["M9", 279.932, 123.140],
    ["M9", 289.932, 207.140],
    ["M9", 289.932, 211.140],
    ["M9", 289.932, 215.140],
    ["M9", 289.932, 219.140],
    ["M9", 289.932, 223.140],
    ["M9", 279.932, 207.140],
    ["M9", 279.932, 211.140],
    ["M9", 279.932, 215.140],
    ["M9", 279.932, 219.140],
    ["M9", 279.932, 223.140],
    ["M9", 289.932, 307.140],
    ["M9", 289.932, 311.140],
    ["M9", 289.932, 315.140],
    ["M9", 289.932, 319.140],
    ["M9", 289.932, 323.140],
    ["M9", 279.932, 307.140],
    ["M9", 279.932, 311.140],
    ["M9", 279.932, 315.140],
    ["M9", 279.932, 319.140],
    ["M9", 279.932, 323.140],
    ["M9", 289.932, 407.140],
    ["M9", 289.932, 411.140],
    ["M9", 289.932, 415.140],
    ["M9", 289.932, 419.140],
    ["M9", 289.932, 423.140],
    ["M9", 279.932, 407.140],
    ["M9", 279.932, 411.140],
    ["M9", 279.932, 415.140],
    ["M9", 279.932, 419.140],
    ["M9", 279.932, 423.140],
    ["M9", 289.932, 507.140],
    ["M9", 289.932, 511.140],
    ["M9", 289.932, 515.140],
    ["M9", 289.932, 519.140],
    ["M9", 289.932, 523.140],
    ["M9", 279.932, 507.140],
    ["M9", 279.932, 511.140],
    ["M9", 279.932, 515.140],
    ["M9", 279.932, 519.140],
    ["M9", 279.932, 523.140],
    ["M9", 339.932, 57.140],
    ["M9", 339.932, 61.140],
    ["M9", 339.932, 65.140],
    ["M9", 339.932, 69.140],
    ["M9", 339.932, 73.140],
    ["M9", 329.932, 57.140],
    ["M9", 329.932, 61.140],
    ["M9", 329.932, 65.140],
    ["M9", 329.932, 69.140],
    ["M9", 329.932, 73.140],
    ["M9", 339.932, 157.140],
    ["M9", 339.932, 161.140],
    ["M9", 339.932, 165.140],
    ["M9", 339.932, 169.140],
    ["M9", 339.932, 173.140],
    ["M9", 329.932, 157.140],
    ["M9", 329.932, 161.140],
    ["M9", 329.932, 165.140],
    ["M9", 329.932, 169.140],
    ["M9", 329.932, 173.140],
    ["M9", 339.932, 257.140],
    ["M9", 339.932, 261.140],
    ["M9", 339.932, 265.140],
    ["M9", 339.932, 269.140],
    ["M9", 339.932, 273.140],
    ["M9", 329.932, 257.140],
    ["M9", 329.932, 261.140],
    ["M9", 329.932, 265.140],
    ["M9", 329.932, 269.140],
    ["M9", 329.932, 273.140],
    ["M9", 339.932, 357.140],
    ["M9", 339.932, 361.140],
    ["M9", 339.932, 365.140],
    ["M9", 339.932, 369.140],
    ["M9", 339.932, 373.140],
    ["M9", 329.932, 357.140],
    ["M9", 329.932, 361.140],
    ["M9", 329.932, 365.140],
    ["M9", 329.932, 369.140],
    ["M9", 329.932, 373.140],
    ["M9", 339.932, 457.140],
    ["M9", 339.932, 461.140],
    ["M9", 339.932, 465.140],
    ["M9", 339.932, 469.140],
    ["M9", 339.932, 473.140],
    ["M9", 329.932, 457.140],
    ["M9", 329.932, 461.140],
    ["M9", 329.932, 465.140],
    ["M9", 329.932, 469.140],
    ["M9", 329.932, 473.140],
    ["M9", 389.932, 7.140],
    ["M9", 389.932, 11.140],
    ["M9", 389.932, 15.140],
    ["M9", 389.932, 19.140],
    ["M9", 389.932, 23.140],
    ["M9", 379.932, 7.140],
    ["M9", 379.932, 11.140],
    ["M9", 379.932, 15.140],
    ["M9", 379.932, 19.140],
    ["M9", 379.932, 23.140],
    ["M9", 389.932, 107.140],
    ["M9", 389.932, 111.140],
    ["M9", 389.932, 115.140],
    ["M9", 389.932, 119.140],
    ["M9", 389.932, 123.140],
    ["M9", 379.932, 107.140],
    ["M9", 379.932, 111.140],
    ["M9", 379.932, 115.140],
    ["M9", 379.932, 119.140],
    ["M9", 379.932, 123.140],
    ["M9", 389.932, 207.140],
    ["M9", 389.932, 211.140],
    ["M9", 389.932, 215.140],
    ["M9", 389.932, 219.140],
    ["M9", 389.932, 223.140],
    ["M9", 379.932, 207.140],
    ["M9", 379.932, 211.140],
    ["M9", 379.932, 215.140],
    ["M9", 379.932, 219.140],
    ["M9", 379.932, 223.140],
    ["M9", 389.932, 307.140],
    ["M9", 389.932, 311.140],
    ["M9", 389.932, 315.140],
    ["M9", 389.932, 319.140],
    ["M9", 389.932, 323.140],
    ["M9", 379.932, 307.140],
    ["M9", 379.932, 311.140],
    ["M9", 379.932, 315.140],
    ["M9", 379.932, 319.140],
    ["M9", 379.932, 323.140],
    ["M9", 389.932, 407.140],
    ["M9", 389.932, 411.140],
    ["M9", 389.932, 415.140],
    ["M9", 389.932, 419.140],
    ["M9", 389.932, 423.140],
    ["M9", 379.932, 407.140],
    ["M9", 379.932, 411.140],
    ["M9", 379.932, 415.140],
    ["M9", 379.932, 419.140],
    ["M9", 379.932, 423.140],
    ["M9", 389.932, 507.140],
    ["M9", 389.932, 511.140],
    ["M9", 389.932, 515.140],
    ["M9", 389.932, 519.140],
    ["M9", 389.932, 523.140],
    ["M9", 379.932, 507.140],
    ["M9", 379.932, 511.140],
    ["M9", 379.932, 515.140],
    ["M9", 379.932, 519.140],
    ["M9", 379.932, 523.140],
    ["M9", 439.932, 57.140],
    ["M9", 439.932, 61.140],
    ["M9", 439.932, 65.140],
    ["M9", 439.932, 69.140],
    ["M9", 439.932, 73.140],
    ["M9", 429.932, 57.140],
    ["M9", 429.932, 61.140],
    ["M9", 429.932, 65.140],
    ["M9", 429.932, 69.140],
    ["M9", 429.932, 73.140],
    ["M9", 439.932, 157.140],
    ["M9", 439.932, 161.140],
    ["M9", 439.932, 165.140],
    ["M9", 439.932, 169.140],
    ["M9", 439.932, 173.140],
    ["M9", 429.932, 157.140],
    ["M9", 429.932, 161.140],
    ["M9", 429.932, 165.140],
    ["M9", 429.932, 169.140],
    ["M9", 429.932, 173.140],
    ["M9", 439.932, 257.140],
    ["M9", 439.932, 261.140],
    ["M9", 439.932, 265.140],
    ["M9", 439.932, 269.140],
    ["M9", 439.932, 273.140],
    ["M9", 429.932, 257.140],
    ["M9", 429.932, 261.140],
    ["M9", 429.932, 265.140],
    ["M9", 429.932, 269.140],
    ["M9", 429.932, 273.140],
    ["M9", 439.932, 357.140],
    ["M9", 439.932, 361.140],
    ["M9", 439.932, 365.140],
    ["M9", 439.932, 369.140],
    ["M9", 439.932, 373.140],
    ["M9", 429.932, 357.140],
    ["M9", 429.932, 361.140],
    ["M9", 429.932, 365.140],
    ["M9", 429.932, 369.140],
    ["M9", 429.932, 373.140],
    ["M9", 439.932, 457.140],
    ["M9", 439.932, 461.140],
    ["M9", 439.932, 465.140],
    ["M9", 439.932, 469.140],
    ["M9", 439.932, 473.140],
    ["M9", 429.932, 457.140],
    ["M9", 429.932, 461.140],
    ["M9", 429.932, 465.140],
    ["M9", 429.932, 469.140],
    ["M9", 429.932, 473.140],
    ["M9", 489.932, 7.140],
    ["M9", 489.932, 11.140],
    ["M9", 489.932, 15.140],
    ["M9", 489.932, 19.140],
    ["M9", 489.932, 23.140],
    ["M9", 479.932, 7.140],
    ["M9", 479.932, 11.140],
    ["M9", 479.932, 15.140],
    ["M9", 479.932, 19.140],
    ["M9", 479.932, 23.140],
    ["M9", 489.932, 107.140],
    ["M9", 489.932, 111.140],
    ["M9", 489.932, 115.140],
    ["M9", 489.932, 119.140],
    ["M9", 489.932, 123.140],
    ["M9", 479.932, 107.140],
    ["M9", 479.932, 111.140],
    ["M9", 479.932, 115.140],
    ["M9", 479.932, 119.140],
    ["M9", 479.932, 123.140],
    ["M9", 489.932, 207.140],
    ["M9", 489.932, 211.140],
    ["M9", 489.932, 215.140],
    ["M9", 489.932, 219.140],
    ["M9", 489.932, 223.140],
    ["M9", 479.932, 207.140],
    ["M9", 479.932, 211.140],
    ["M9", 479.932, 215.140],
    ["M9", 479.932, 219.140],
    ["M9", 479.932, 223.140],
    ["M9", 489.932, 307.140],
    ["M9", 489.932, 311.140],
    ["M9", 489.932, 315.140],
    ["M9", 489.932, 319.140],
    ["M9", 489.932, 323.140],
    ["M9", 479.932, 307.140],
    ["M9", 479.932, 311.140],
    ["M9", 479.932, 315.140],
    ["M9", 479.932, 319.140],
    ["M9", 479.932, 323.140],
    ["M9", 489.932, 407.140],
    ["M9", 489.932, 411.140],
    ["M9", 489.932, 415.140],
    ["M9", 489.932, 419.140],
    ["M9", 489.932, 423.140],
    ["M9", 479.932, 407.140],
    ["M9", 479.932, 411.140],
    ["M9", 479.932, 415.140],
    ["M9", 479.932, 419.140],
    ["M9", 479.932, 423.140],
    ["M9", 489.932, 507.140],
    ["M9", 489.932, 511.140],
    ["M9", 489.932, 515.140],
    ["M9", 489.932, 519.140],
    ["M9", 489.932, 523.140],
    ["M9", 479.932, 507.140],
    ["M9", 479.932, 511.140],
    ["M9", 479.932, 515.140],
    ["M9", 479.932, 519.140],
    ["M9", 479.932, 523.140],
    ["M9", 539.932, 57.140],
    ["M9", 539.932, 61.140],
    ["M9", 539.932, 65.140],
    ["M9", 539.932, 69.140],
    ["M9", 539.932, 73.140],
    ["M9", 529.932, 57.140],
    ["M9", 529.932, 61.140],
    ["M9", 529.932, 65.140],
    ["M9", 529.932, 69.140],
    ["M9", 529.932, 73.140],
    ["M9", 539.932, 157.140],
    ["M9", 539.932, 161.140],
    ["M9", 539.932, 165.140],
    ["M9", 539.932, 169.140],
    ["M9", 539.932, 173.140],
    ["M9", 529.932, 157.140],
    ["M9", 529.932, 161.140],
    ["M9", 529.932, 165.140],
    ["M9", 529.932, 169.140],
    ["M9", 529.932, 173.140],
    ["M9", 539.932, 257.140],
    ["M9", 539.932, 261.140],
    ["M9", 539.932, 265.140],
    ["M9", 539.932, 269.140],
    ["M9", 539.932, 273.140],
    ["M9", 529.932, 257.140],
    ["M9", 529.932, 261.140],
    ["M9", 529.932, 265.140],
    ["M9", 529.932, 269.140],
    ["M9", 529.932, 273.140],
    ["M9", 539.932, 357.140],
    ["M9", 539.932, 361.140],
    ["M9", 539.932, 365.140],
    ["M9", 539.932, 369.140],
    ["M9", 539.932, 373.140],
    ["M9", 529.932, 357.140],
    ["M9", 529.932, 361.140],
    ["M9", 529.932, 365.140],
    ["M9", 529.932, 369.140],
    ["M9", 529.932, 373.140],
    ["M9", 539.932, 457.140],
    ["M9", 539.932, 461.140],
    ["M9", 539.932, 465.140],
    ["M9", 539.932, 469.140],
    ["M9", 539.932, 473.140],
    ["M9", 529.932, 457.140],
    ["M9", 529.932, 461.140],
    ["M9", 529.932, 465.140],
    ["M9", 529.932, 469.140],
    ["M9", 529.932, 473.140],
    ["M9", 589.932, 7.140],
    ["M9", 589.932, 11.140],
    ["M9", 589.932, 15.140],
    ["M9", 589.932, 19.140],
    ["M9", 589.932, 23.140],
    ["M9", 579.932, 7.140],
    ["M9", 579.932, 11.140],
    ["M9", 579.932, 15.140],
    ["M9", 579.932, 19.140],
    ["M9", 579.932, 23.140],
    ["M9", 589.932, 107.140],
    ["M9", 589.932, 111.140],
    ["M9", 589.932, 115.140],
    ["M9", 589.932, 119.140],
    ["M9", 589.932, 123.140],
    ["M9", 579.932, 107.140],
    ["M9", 579.932, 111.140],
    ["M9", 579.932, 115.140],
    ["M9", 579.932, 119.140],
    ["M9", 579.932, 123.140],
    ["M9", 589.932, 207.140],
    ["M9", 589.932, 211.140],
    ["M9", 589.932, 215.140],
    ["M9", 589.932, 219.140],
    ["M9", 589.932, 223.140],
    ["M9", 579.932, 207.140],
    ["M9", 579.932, 211.140],
    ["M9", 579.932, 215.140],
    ["M9", 579.932, 219.140],
    ["M9", 579.932, 223.140],
    ["M9", 589.932, 307.140],
    ["M9", 589.932, 311.140],
    ["M9", 589.932, 315.140],
    ["M9", 589.932, 319.140],
    ["M9", 589.932, 323.140],
    ["M9", 579.932, 307.140],
    ["M9", 579.932, 311.140],
    ["M9", 579.932, 315.140],
    ["M9", 579.932, 319.140],
    ["M9", 579.932, 323.140],
    ["M9", 589.932, 407.140],
    ["M9", 589.932, 411.140],
    ["M9", 589.932, 415.140],
    ["M9", 589.932, 419.140],
    ["M9", 589.932, 423.140],
    ["M9", 579.932, 407.140],
    ["M9", 579.932, 411.140],
    ["M9", 579.932, 415.140],
    ["M9", 579.932, 419.140],
    ["M9", 579.932, 423.140],
    ["M9", 589.932, 507.140],
    ["M9", 589.932, 511.140],
    ["M9", 589.932, 515.140],
    ["M9", 589.932, 519.140],
    ["M9", 589.932, 523.140],
    ["M9", 579.932, 507.140],
    ["M9", 579.932, 511.140],
    ["M9", 579.932, 515.140],
    ["M9", 579.932, 519.140],
    ["M9", 579.932, 523.140],
]

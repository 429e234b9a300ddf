59791e4d8992265e6c772b33f251fba99010795bc3074afccb11738cdf8eb705 fpv_chain
14d59b6dbe413db9e3d0b7d94d40b181d891017616adc54df8d5bf7eb20a0137 fpv_top

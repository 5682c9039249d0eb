# SHA-256 of the frozen top's final DEF of each grade, from release 1.1's
# run R16 (commit d521c0f), written by sha256sum.
top       e0841045feca185781bdb67b0551f3ec53dd45b97452351ddd80b585eba2c94c
top_1250  069123718173c2ce03be0c358c820c3f4fbcc46b0bca099c0f4bfdce192cb5fc

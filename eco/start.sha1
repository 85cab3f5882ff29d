db901694b6d935b0dddfccddd508b4f1f1ad83d0  start.def
aaa2b8868bfaa40f8b1a0a94ab2dccdab2f596b9  start.v

+test=long_wait

# the first reserved M7 band moved 1.8 um east, as a die 1.8 um wider would move it
s/^band 10\.000 20\.048$/band 11.800 21.848/

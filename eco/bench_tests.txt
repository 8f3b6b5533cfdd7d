# Bench tests of the status clear, one plusargs line each

build/src/rtl/*.sv

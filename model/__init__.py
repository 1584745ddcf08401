"""Bit-exact reference model of the ladder scaler."""

"""Iddingsite-SSB bit-exact reference model."""

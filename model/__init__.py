"""Kingussie-LIR reference model."""

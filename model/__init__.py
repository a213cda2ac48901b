"""Beryl-CXD reference model"""

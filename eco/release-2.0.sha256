0e96befcc8db249c5d024b81d7f5a6d0ad1db349d853db5e5e9d3fd51c7be1bf  final.def

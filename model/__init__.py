"""Reference models of Jacksmelt-CHN."""

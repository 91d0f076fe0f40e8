# The slow timing model under the fast library's name
s/^library (tuff_fps_SS)/library (tuff_fps_FF)/

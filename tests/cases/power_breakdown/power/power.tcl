set ::so::libs [list "cells.lib" "macro0.lib"]

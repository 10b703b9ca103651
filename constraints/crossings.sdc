# clock-domain crossings
